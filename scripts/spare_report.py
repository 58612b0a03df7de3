#!/usr/bin/env python3
import argparse
import collections
import csv
import fnmatch
import math
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import connection_list  # noqa: E402
from check_floorplan import KIT_LEF, TECH_LEF, cell_box, read_def, read_lef  # noqa: E402

# ------------------------------------------------------------------ MIX
PREFIX = "spare_"
NAME = re.compile(r"spare_((c|s)\d{2}r\d{2}|gate(\d+|wr))_([a-z]+\d*)$")
MIX = {
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a22oi_1", "oai": "sg13g2_o21ai_1",
    "xor": "sg13g2_xor2_1", "mux": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_4",
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1",
}
# groups between SRAM columns, for hold at the SRAM inputs
DELAY_MIX = {"dly0": "sg13g2_dlygate4sd3_1", "dly1": "sg13g2_dlygate4sd3_1"}
# A strip of rows narrower than a flip-flop (the top's west margin and east
# edge) takes groups named s<col>r<row>, which hold the mix less the flip-flops.
STRIP_LESS = {"flop0", "flop1"}
TIES = {"lo": "sg13g2_tielo", "hi": "sg13g2_tiehi"}
HIGH_PINS = {"RESET_B"}
TIE_FANOUT = 8

# units whose spare capacity is reported, by level; a regional gate counts
# with the register that drives its enable
UNITS = {
    "rdc_top": ["u_read_port", "u_burst", "u_ring_node", "u_sclk_gate_0", "u_sclk_gate_1",
                "u_sclk_gate_2", "u_sclk_gate_3", "u_sclk_gate_wr"],
    "rdc_channel": ["u_ring_node", "u_equalizer", "u_viterbi", "u_canceller"],
}
UNITS["rdc_top_1k"] = UNITS["rdc_top"]
GATE_UNIT = re.compile(r"u_sclk_gate_(\d+|wr)$")


# ------------------------------------------------------------------ READING
def lef_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"]:
                name = None
    return sites


def def_header(path):
    design, rows = None, []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["ROW"]:
                rows.append(words[2])
            elif words[:1] == ["COMPONENTS"]:
                break
    return design, rows


def spare_name(name):
    match = NAME.match(name)
    if not match:
        return None, None
    return match.group(1), match.group(4)


# ------------------------------------------------------------------ FREE ROWS
def subtract(spans, cuts):
    for c0, c1 in cuts:
        kept = []
        for a, b in spans:
            if c1 <= a or c0 >= b:
                kept.append((a, b))
                continue
            if c0 > a:
                kept.append((a, c0))
            if c1 < b:
                kept.append((c1, b))
        spans = kept
    return spans


def free_rows(design, macros, site, soft_held):
    """Whole free sites of every row, in um: the pieces held to the limit and
    those under soft blockages, each (x0, x1, y0, y1)."""
    units = design["units"]
    row_height = site[1]
    hard = [b for b in design["blockages"] if not b[4]]
    soft = [b for b in design["blockages"] if b[4]]
    blockers = [box for _, box in macros] + [b[:4] for b in hard]
    held, apart = [], []
    for x, y, nx, _, sx in design["rows"]:
        sx = sx or round(site[0] * units)
        top = y + row_height * units
        cuts = [(b[0], b[2]) for b in blockers if b[1] < top and b[3] > y]
        spans = subtract([(x, x + nx * sx)], cuts)
        soft_cuts = [(b[0], b[2]) for b in soft if b[1] < top and b[3] > y]
        outside = subtract(spans, soft_cuts)
        inside = subtract(spans, outside)
        for under_soft, pieces in ((False, outside), (True, inside)):
            for a, b in pieces:
                first = x + math.ceil((a - x) / sx) * sx
                last = x + math.floor((b - x) / sx) * sx
                if last <= first:
                    continue
                piece = (first / units, last / units, y / units, top / units)
                (apart if under_soft and not soft_held else held).append(piece)
    return held, apart


def samples(pieces, step):
    points = []
    for x0, x1, y0, y1 in pieces:
        ys = [(k + 0.5) * step for k in range(math.floor(y0 / step - 0.5), math.ceil(y1 / step))]
        xs = [(k + 0.5) * step for k in range(math.floor(x0 / step - 0.5), math.ceil(x1 / step))]
        ys = [v for v in ys if y0 <= v < y1]
        xs = [v for v in xs if x0 <= v < x1]
        points += [(px, py) for py in ys for px in xs]
    return points


def corners(pieces):
    return [(x, y) for x0, x1, y0, y1 in pieces for x in (x0, x1) for y in (y0, y1)]


def reach(points, edges, centres, limit):
    """Farthest distance to the nearest group (with its point and group), and
    the share of the points within the limit of two groups or more and of none."""
    farthest = (0.0, None, None)
    two = none = 0
    for index, (px, py) in enumerate(points + edges):
        best, nearest, near = math.inf, None, 0
        for name, gx, gy in centres:
            d = abs(px - gx) + abs(py - gy)
            if d < best:
                best, nearest = d, name
            if d <= limit:
                near += 1
        if best > farthest[0]:
            farthest = (best, (px, py), nearest)
        if index < len(points):
            two += near >= 2
            none += near == 0
    count = max(1, len(points))
    return farthest, two / count, none / count


# ------------------------------------------------------------------ NETS
def net_maps(design, lef):
    pin_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            comp = design["components"].get(inst)
            master = lef.get(comp["master"]) if comp else None
            if master and master[3].get(pin) == "OUTPUT":
                return inst, pin
        return None
    return pin_net, driver


def enable_path(gate_cells, design, lef, pin_net, driver):
    """The cells from a regional gate's GATE pin back to the register that
    drives it, through buffers and inverters."""
    comps = design["components"]
    for cell in gate_cells:
        net = pin_net.get((cell, "GATE"))
        if net is None:
            continue
        path = []
        for _ in range(4):
            source = driver(net)
            if source is None:
                return None
            master = comps[source[0]]["master"]
            if "CLK" in lef[master][3]:
                return path + [source[0]]
            if not re.match(r"sg13g2_(inv|buf|dlygate)", master):
                return None
            path.append(source[0])
            net = pin_net.get((source[0], "A"))
        return None
    return None


# ------------------------------------------------------------------ CHECKS
class Report:
    def __init__(self):
        self.lines = []
        self.findings = []

    def out(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.findings.append(text)
        self.lines.append(f"FAIL: {text}")


def is_tie(role):
    return role[:3] == "tie" and role[3:5] in TIES and role[5:].isdigit()


def signs_of_use(name, spares, design, lef, pin_net, driver):
    """How a spare shows that it is wired in: an output that drives a pin (for
    a tie cell, a pin outside its group), an input that no tie cell drives, or
    a clock pin left on no net."""
    comps = design["components"]
    group, role = spares[name]
    pins = lef[comps[name]["master"]][3]
    signs = []
    for pin, direction in sorted(pins.items()):
        net = pin_net.get((name, pin))
        if direction == "OUTPUT" and net:
            loads = [(i, p) for i, p in design["nets"].get(net, []) if i != name]
            if is_tie(role):
                loads = [(i, p) for i, p in loads if spares.get(i, (None,))[0] != group]
            if loads:
                signs.append(f"{pin} drives {loads[0][0]} {loads[0][1]} on net {net}")
        elif direction == "INPUT" and net is None and pin == "CLK":
            signs.append("CLK is on no net")
        elif direction == "INPUT" and net is not None:
            source = driver(net)
            if source is None or comps[source[0]]["master"] not in TIES.values():
                signs.append(f"{pin} is on net {net}, which no tie cell drives")
    return signs


def check_structure(report, spares, design, lef, pin_net, driver, used=None):
    comps = design["components"]
    tie_loads = {}
    if used is not None:
        free = {n for n in spares if n not in used}
        for name in sorted(free):
            signs = signs_of_use(name, spares, design, lef, pin_net, driver)
            if signs:
                report.fail(f"{name} is wired in ({signs[0]}), but the connection list does not name it")
        spares_checked = {n: v for n, v in spares.items() if n in free}
    else:
        spares_checked = spares
    for name, (group, role) in sorted(spares_checked.items()):
        master = comps[name]["master"]
        if is_tie(role):
            net = pin_net.get((name, next((p for p, d in lef[master][3].items() if d == "OUTPUT"), "")))
            loads = [(i, p) for i, p in design["nets"].get(net, []) if i != name]
            tie_loads[name] = loads
            if len(loads) > TIE_FANOUT:
                report.fail(f"{name} drives {len(loads)} pins, more than {TIE_FANOUT}")
            strays = [f"{i} {p}" for i, p in loads if spares.get(i, (None,))[0] != group]
            if strays:
                report.fail(f"{name} also ties {len(strays)} pin(s) outside group {group}, such as {strays[0]}")
            continue
        pins = lef[master][3]
        for pin, direction in sorted(pins.items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                others = [(i, p) for i, p in design["nets"].get(net, []) if i != name] if net else []
                if others:
                    report.fail(f"{name} {pin} drives net {net}; spare outputs stay open")
                continue
            if direction != "INPUT":
                continue
            if net is None:
                what = "clock pin" if pin == "CLK" else "input"
                report.fail(f"{name} {pin}: {what} not tied")
                continue
            source = driver(net)
            tie = source[0] if source else None
            tie_master = comps[tie]["master"] if tie in comps else None
            if tie_master not in TIES.values():
                report.fail(f"{name} {pin} is on net {net}, driven by {tie or 'nothing'}, not by a tie cell")
                continue
            if spares.get(tie, (None,))[0] != group:
                report.fail(f"{name} {pin} is tied by {tie}, not by a tie cell of group {group}")
            want, wrong = ("hi", "low") if pin in HIGH_PINS else ("lo", "high")
            if tie_master != TIES[want]:
                report.fail(f"{name} {pin} is tied {wrong}, not {'high' if want == 'hi' else 'low'}")
    ties = len(tie_loads)
    widest = max((len(v) for v in tie_loads.values()), default=0)
    idle = sum(1 for v in tie_loads.values() if not v)
    report.out(f"  tie cells {ties}, at most {widest} pins on one (limit {TIE_FANOUT})"
            + (f", {idle} driving nothing" if idle else ""))


def check_connections(report, rows, design, units):
    """Each instance of the list in the layout, at its place and of its cell,
    with each pin on the net that the list gives it."""
    report.out()
    report.out(f"CONNECTION LIST: {len(rows)} rows on "
               f"{len({connection_list.plain(row['instance']) for row in rows})} instances, each held to the layout")
    comps = {connection_list.plain(n): c for n, c in design["components"].items()}
    pin_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            pin_net[(connection_list.plain(inst), pin)] = connection_list.plain(net)
    seen = set()
    last = {}
    for row in rows:
        name = connection_list.plain(row["instance"])
        last[(name, row["pin"])] = row
        comp = comps.get(name)
        if name in seen:
            continue
        seen.add(name)
        if comp is None:
            report.fail(f"{name}: the connection list names it (line {row['line']}), but it is not in the layout")
            continue
        if comp["master"] != row["cell"]:
            report.fail(f"{name} is {comp['master']}, not {row['cell']} as the connection list gives")
        if comp["x"] is not None and (abs(comp["x"] / units - row["x_um"]) > 0.0005
                                      or abs(comp["y"] / units - row["y_um"]) > 0.0005):
            report.fail(f"{name} stands at ({comp['x'] / units:.3f}, {comp['y'] / units:.3f}) um, "
                        f"not at ({row['x_um']:.3f}, {row['y_um']:.3f}) as the connection list gives")
    # a pin's last row is the state that the layout must show
    for (name, pin), row in last.items():
        if name not in comps:
            continue
        net = connection_list.plain(row["net"])
        actual = pin_net.get((name, pin))
        if row["action"] == "connect" and actual != net:
            report.fail(f"{name} {pin} is on {'net ' + actual if actual else 'no net'}, "
                        f"not on {net} as the connection list connects it (line {row['line']})")
        elif row["action"] == "disconnect" and actual == net:
            report.fail(f"{name} {pin} is still on net {net}, which the connection list disconnects (line {row['line']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of a level")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology, cells and macros (the kit's technology and cells if none)")
    parser.add_argument("--map", help="CSV of every spare cell")
    parser.add_argument("--limit", type=float, default=100.0, help="Manhattan reach of a group (um)")
    parser.add_argument("--step", type=float, default=2.0, help="sampling pitch of the rows (um)")
    parser.add_argument("--sram", default="RM_IHPSG13_*", help="macros whose columns call for delay cells")
    parser.add_argument("--soft-held", action="store_true",
                        help="hold the rows under soft blockages to the limit too")
    parser.add_argument("--connections", help="connection list of a metal-only change; the spares that it "
                        "connects count as used, the others must still be free")
    args = parser.parse_args()

    report = Report()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or [os.path.join(flow_home, TECH_LEF), os.path.join(flow_home, KIT_LEF)]
    for path in [args.def_file] + lefs + ([args.connections] if args.connections else []):
        if not os.path.exists(path):
            print(f"FAIL: cannot read {path}")
            return 1
    try:
        lef, _ = read_lef(lefs)
        sites = lef_sites(lefs)
        design_name, row_sites = def_header(args.def_file)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the layout or its LEFs: {error}")
        return 1
    rows = None
    if args.connections:
        try:
            rows = connection_list.read(args.connections)
        except ValueError as error:
            print(f"FAIL: cannot read the connection list: {error}")
            return 1
    units = design["units"]
    comps = design["components"]
    report.out(f"spare report of {design_name}: {args.def_file}")

    unread = sorted({c["master"] for c in comps.values() if c["master"] not in lef})
    for master in unread:
        report.fail(f"no LEF for {master}")
    site = sites.get(row_sites[0]) if row_sites else None
    if site is None:
        report.fail(f"no site {row_sites[0] if row_sites else '(no rows)'} in the LEFs")
    if unread or site is None:
        return finish(report, design_name)

    def box(name):
        return cell_box(comps[name], lef, units)

    macros = [(n, box(n)) for n, c in comps.items() if lef[c["master"]][2] == "BLOCK" and c["x"] is not None]
    srams = [box(n) for n, c in comps.items() if c["x"] is not None and fnmatch.fnmatch(c["master"], args.sram)]

    # SPARES
    spares = {}
    for name, comp in comps.items():
        if not name.startswith(PREFIX):
            continue
        group, role = spare_name(name)
        if group is None:
            report.fail(f"{name}: not a spare name (spare_<group>_<role>)")
        elif comp["x"] is None:
            report.fail(f"{name} is not placed")
        else:
            spares[name] = (group, role)
    if not spares:
        report.fail("no spare cells (prefix spare_) in the layout")
        return finish(report, design_name)

    # CONNECTION LIST
    used = None
    if rows is not None:
        used = set(connection_list.used_spares(rows, PREFIX))
        check_connections(report, rows, design, units)
    free = {n for n in spares if used is None or n not in used}

    by_cell = collections.Counter(comps[n]["master"] for n in free)
    area = {m: lef[m][0] * lef[m][1] for m in set(by_cell) | {comps[n]["master"] for n in spares}}
    report.out()
    report.out("CELLS" if used is None else "CELLS: free spares")
    report.out(f"  {'cell':<22} {'count':>6} {'um2':>10}")
    for master in sorted(by_cell, key=lambda m: (-by_cell[m], m)):
        report.out(f"  {master:<22} {by_cell[master]:>6} {by_cell[master] * area[master]:>10.1f}")
    total_area = sum(by_cell[m] * area[m] for m in by_cell)
    report.out(f"  {'total':<22} {sum(by_cell.values()):>6} {total_area:>10.1f}")
    used_here = sorted(n for n in used or () if n in spares)
    used_area = sum(area[comps[n]["master"]] for n in used_here)
    if used is not None:
        report.out()
        report.out("CELLS/USED: spares that the connection list connects, ordinary cells from now on")
        report.out(f"  {'instance':<24} {'cell':<22} {'group':<8} {'um2':>8}")
        for name in used_here:
            master = comps[name]["master"]
            report.out(f"  {name:<24} {master:<22} {spares[name][0]:<8} {area[master]:>8.1f}")
        report.out(f"  {'total':<24} {len(used_here):<22} {'':<8} {used_area:>8.1f}")

    # GROUPS
    members = collections.defaultdict(list)
    for name, (group, role) in spares.items():
        members[group].append(name)

    def centre_of(names):
        boxes = [box(n) for n in names]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units)
    centres = {group: centre_of(names) for group, names in members.items()}
    # the reach and the capacity count free spares alone
    free_members = {g: [n for n in names if n in free] for g, names in members.items()}
    free_centres = {g: centre_of(names) for g, names in free_members.items() if names}
    sram_spans = [(b[0] / units, b[2] / units) for b in srams]

    def between_srams(x):
        return (not any(a <= x <= b for a, b in sram_spans) and any(b <= x for _, b in sram_spans)
                and any(a >= x for a, _ in sram_spans))

    grid = sorted((g for g in members if g[0] in "cs"), key=lambda g: (g[1:3], g[4:6]))
    columns = sorted({g[1:3] for g in grid})
    rows = sorted({g[4:6] for g in grid})
    gates = sorted(g for g in members if g.startswith("gate"))
    report.out()
    report.out(f"GROUPS: {len(members)} ({len(grid)} on the grid over {len(columns)} columns and {len(rows)} rows, "
            f"{sum(g[0] == 's' for g in grid)} of them strips without flip-flops; {len(gates)} beside regional gates)")
    report.out(f"  {'group':<8} {'x um':>8} {'y um':>8} {'cells':>6} {'um2':>8}  mix")
    for group in grid + gates:
        roles = {spares[n][1]: n for n in members[group]}
        want = dict(MIX)
        if group[0] == "s":
            want = {r: m for r, m in MIX.items() if r not in STRIP_LESS}
        elif between_srams(centres[group][0]):
            want.update(DELAY_MIX)
        missing = [r for r in want if r not in roles]
        extra = [r for r in roles if r not in want and not re.fullmatch(r"tie(lo|hi)\d+", r)]
        note = "complete" if not missing else "lacks " + " ".join(missing)
        if extra:
            note += " (also " + " ".join(sorted(extra)) + ")"
        in_use = len(members[group]) - len(free_members[group])
        if in_use:
            note += f", {in_use} used"
        cells_area = sum(area[comps[n]["master"]] for n in members[group])
        x, y = centres[group]
        report.out(f"  {group:<8} {x:>8.1f} {y:>8.1f} {len(members[group]):>6} {cells_area:>8.1f}  {note}")
        known = dict(MIX, **DELAY_MIX)
        for role, name in sorted(roles.items()):
            tie = re.fullmatch(r"tie(lo|hi)\d+", role)
            expect = TIES[tie.group(1)] if tie else known.get(role)
            if expect is None:
                report.fail(f"{name}: no role {role} in the mix")
            elif comps[name]["master"] != expect:
                report.fail(f"{name} is {comps[name]['master']}, not {expect}")
        if missing:
            report.fail(f"group {group} lacks {' '.join(missing)}")

    # STRUCTURE
    report.out()
    report.out("STRUCTURE")
    pin_net, driver = net_maps(design, lef)
    check_structure(report, spares, design, lef, pin_net, driver, used)

    # REACH
    held, apart = free_rows(design, macros, site, args.soft_held)
    points = samples(held, args.step)
    held_area = sum((x1 - x0) * (y1 - y0) for x0, x1, y0, y1 in held)
    centre_list = [(g, x, y) for g, (x, y) in sorted(free_centres.items())]
    report.out()
    report.out(f"REACH: standard-cell rows less macros and hard blockages, {held_area:,.0f} um2"
            + ("" if args.soft_held else " outside soft blockages")
            + f", sampled every {args.step:g} um ({len(points)} points); limit {args.limit:g} um")
    report.out(f"  spares {total_area:,.0f} um2, {total_area / held_area:.1%} of these rows" if held_area else "  no rows")
    if used is not None:
        report.out(f"  used spares left out here and below: {len(used_here)} cells, {used_area:,.0f} um2; "
                   "a group counts from its free spares")
    if points:
        (far, where, nearest), two, none = reach(points, corners(held), centre_list, args.limit)
        report.out(f"  farthest point {far:.1f} um from a group, at ({where[0]:.1f}, {where[1]:.1f}) um, nearest {nearest}")
        report.out(f"  within {args.limit:g} um of two groups or more {two:.1%}, of none {none:.1%}")
        if far > args.limit:
            report.fail(f"farthest point {far:.1f} um from a group, above the limit of {args.limit:g} um "
                     f"(at {where[0]:.1f}, {where[1]:.1f} um)")
    else:
        report.fail("no standard-cell rows to sample")
    if apart:
        apart_area = sum((x1 - x0) * (y1 - y0) for x0, x1, y0, y1 in apart)
        (far, where, nearest), two, _ = reach(samples(apart, args.step), [], centre_list, args.limit)
        report.out(f"  rows under soft blockages (not held): {apart_area:,.0f} um2, farthest point {far:.1f} um, "
                f"within reach of two {two:.1%}")

    # CAPACITY
    spare_types = list(dict.fromkeys(list(MIX.values()) + list(DELAY_MIX.values())))
    report.out()
    report.out(f"CAPACITY within {args.limit:g} um of each unit (group centre to the unit's nearest cell)")
    heads = [m.removeprefix("sg13g2_") for m in spare_types]
    report.out(f"  {'unit':<16} {'cells':>6} {'groups':>6}  " + " ".join(f"{h:>{max(5, len(h))}}" for h in heads))
    unit_names = UNITS.get(design_name, [])
    for unit in unit_names:
        cells = [n for n in comps if (n.startswith(unit + ".") or n == unit) and comps[n]["x"] is not None]
        gate = GATE_UNIT.match(unit)
        if gate and cells:
            path = enable_path(cells, design, lef, pin_net, driver)
            if path is None:
                report.fail(f"{unit}: no register drives the gate's enable")
            else:
                cells += path
        if not cells:
            report.fail(f"no cells of {unit} in the layout")
            continue
        points_of_unit = []
        for n in cells:
            b = box(n)
            points_of_unit.append(((b[0] + b[2]) / 2 / units, (b[1] + b[3]) / 2 / units))
        near = []
        for group, (gx, gy) in sorted(free_centres.items()):
            if min(abs(gx - x) + abs(gy - y) for x, y in points_of_unit) <= args.limit:
                near.append(group)
        counts = collections.Counter(comps[n]["master"] for g in near for n in free_members[g])
        report.out(f"  {unit:<16} {len(cells):>6} {len(near):>6}  "
                + " ".join(f"{counts[m]:>{max(5, len(h))}}" for m, h in zip(spare_types, heads)))
        # A regional gate needs a group within reach: its own beside it, or,
        # for the write gate that the trunk stage moves into a logic channel,
        # the channel's grid group there.
        if gate:
            own = "gate" + gate.group(1)
            if not near:
                report.fail(f"no spare group within {args.limit:g} um of {unit}")
            elif own in free_centres and own not in near:
                report.fail(f"group {own} stands beyond {args.limit:g} um of {unit}")
    for group in gates:
        if f"u_sclk_gate_{group[4:]}" not in unit_names:
            report.fail(f"group {group} has no regional gate u_sclk_gate_{group[4:]} in {design_name}")

    if args.map:
        with open(args.map, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "group"] + (["state"] if used is not None else []))
            for name in sorted(spares, key=lambda n: (spares[n][0], n)):
                comp = comps[name]
                state = [] if used is None else ["used" if name in used else "free"]
                writer.writerow([name, comp["master"], f"{comp['x'] / units:.3f}", f"{comp['y'] / units:.3f}",
                                 comp["orient"], spares[name][0]] + state)
        report.out()
        report.out(f"map of {len(spares)} spare cells: {args.map}")
    return finish(report, design_name)


def finish(report, design_name):
    for line in report.lines:
        print(line)
    if report.findings:
        print(f"FAIL: spare report of {design_name}: {len(report.findings)} finding(s)")
        return 1
    print(f"PASS: spare report of {design_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

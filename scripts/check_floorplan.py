#!/usr/bin/env python3
"""Hold a placed layout to its floorplan targets.

    check_floorplan.py --design NAME --def PLACED.def --settings flow/NAME.tcl
                       [--start-def SCAN.def] [--lef FILE ..] [--limits signoff/NAME.limits.toml] [--report FILE]
                       [--connections CONNECTIONS.csv] [--released RELEASED.def]

It reads the DEF, the LEF of the kit's cells (its platform in $FLOW_HOME) and of any
other LEF named, and the level's settings (the Tcl file of flow/, read by
tclsh), and checks:

  utilization  the start: synthesized cells with their scan flops over the
               free core, within 2 points of the target either way (read
               from --start-def, the layout after the scan swap, if given)
  halos        no cell inside a macro's halo; macros inside the core, apart
  pins         each signal pin on the edge (and span) that the settings give
  macros       each macro in an orientation that the settings allow
  scan         each chain runs from its scan-in to its scan-out port through
               every scan flop of one clock domain, and no chain ends on a
               synchronizer stage (with a metal-only change's connection
               list, the spare flip-flops that it connects count as scan
               flops, and a chain through another spare flip-flop fails)
  layers       pins within the signal layers, the supply pins on their layer,
               both as the locked limits say
  footprint    with --released, a second grade of a released layout: the
               die, each signal pin (layer, shape, place, so also its edge
               and order), each macro (master, place, orientation) and the
               hard placement blockages equal to the released DEF's; the
               utilization band then belongs to the released outline's
               derivation, and the starting utilization is reported only
  derived      with --derived-from, a top whose outline is derived again
               around a released layout's partitions: the die's height, each
               partition (master, place, orientation) and each west pin
               (layer, shape, place) equal to the released DEF's, each east
               pin on the east edge at its released height, layer and shape,
               each north and south pin on its released edge over no macro,
               and every signal pin of the released layout present

Each finding is a line 'FAIL: ...'; the exit code is 1 if there is any.
"""
import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import connection_list  # noqa: E402

# the kit's OpenROAD platform, as the flow and signoff read it
KIT_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
TECH_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


# ------------------------------------------------------------------ reading
def read_settings(path):
    """The array cfg of a settings file, by tclsh, as a dict of strings."""
    script = r"""
        array set ::cfg {}
        proc cfg_place_macros {} {}
        namespace eval kit {}
        source [lindex $argv 0]
        foreach key [lsort [array names ::cfg]] { puts "$key\t[string map {\n { }} $::cfg($key)]" }
    """
    out = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, capture_output=True, text=True)
    if out.returncode:
        raise SystemExit(f"check_floorplan.py: cannot read {path}: {out.stderr.strip()}")
    cfg = {}
    for line in out.stdout.splitlines():
        key, _, value = line.partition("\t")
        cfg[key] = value
    return cfg


def tcl_list(text):
    """A Tcl list (with braces) as a Python list of strings."""
    out, word, depth, i = [], "", 0, 0
    text = text.strip()
    while i < len(text):
        c = text[i]
        if c == "{":
            if depth:
                word += c
            depth += 1
        elif c == "}":
            depth -= 1
            if depth:
                word += c
            else:
                out.append(word)
                word = ""
        elif c.isspace() and not depth:
            if word:
                out.append(word)
                word = ""
        else:
            word += c
        i += 1
    if word:
        out.append(word)
    return out


def read_lef(paths):
    """Macro name -> (width, height, class, {pin: direction}); layer order."""
    macros, layers = {}, []
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                if words[1] not in layers:
                    layers.append(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, "CORE", {}]
            elif name and words[0] == "CLASS" and pin is None:
                macros[name][2] = words[1]
            elif name and words[0] == "SIZE":
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name][3][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros, layers


def statements(text):
    """DEF statements, each a list of words, with the section name."""
    section = None
    for raw in text.split(";"):
        words = raw.split()
        # a routed DEF has more sections (NONDEFAULTRULES) ahead of COMPONENTS
        while words and words[0] == "END" and len(words) >= 2 and words[1].isupper():
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS") \
                and len(words) >= 2 and words[1].isdigit():
            section = words[0]
            words = words[2:]
            if not words:
                continue
        yield section, words


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "tracks": set(), "blockages": []}
    text = pathlib.Path(path).read_text(errors="replace")
    for section, words in statements(text):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                nums = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = nums[0::2], nums[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                x, y = int(words[3]), int(words[4])
                nx, ny = int(words[7]), int(words[9])
                sx = int(words[11]) if len(words) > 11 else 0
                design["rows"].append((x, y, nx, ny, sx))
            elif head == "TRACKS":
                design["tracks"].add(words[-1])
        elif section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            comp = {"master": master, "status": None, "x": None, "y": None, "orient": "N"}
            for i, w in enumerate(words):
                if w in ("PLACED", "FIXED", "FIRM", "COVER"):
                    comp["status"] = w
                    comp["x"], comp["y"] = int(words[i + 2]), int(words[i + 3])
                    comp["orient"] = words[i + 5]
            design["components"][name] = comp
        elif section == "PINS" and head == "-":
            pin = {"net": None, "layer": None, "x": None, "y": None, "use": "SIGNAL", "direction": None, "rect": None}
            for i, w in enumerate(words):
                if w == "NET":
                    pin["net"] = words[i + 1]
                elif w == "USE":
                    pin["use"] = words[i + 1]
                elif w == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif w == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[i + 1]
                    nums = [int(v) for v in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", v)][:4]
                    pin["rect"] = nums
                elif w in ("PLACED", "FIXED") and pin["x"] is None:
                    pin["x"], pin["y"] = int(words[i + 2]), int(words[i + 3])
            design["pins"][words[1]] = pin
        elif section == "NETS" and head == "-":
            conns = []
            i = 2
            while i < len(words):
                if words[i] == "(":
                    conns.append((words[i + 1], words[i + 2]))
                    i += 4
                elif words[i].startswith("+"):
                    break
                else:
                    i += 1
            design["nets"][words[1]] = conns
        elif section == "BLOCKAGES" and head == "-" and len(words) > 1 and words[1] == "PLACEMENT":
            soft = "+ SOFT" in " ".join(words) or "+ PARTIAL" in " ".join(words)
            nums = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            for i in range(0, len(nums) - 3, 4):
                design["blockages"].append((nums[i], nums[i + 1], nums[i + 2], nums[i + 3], soft))
        elif section == "SPECIALNETS":
            for i, w in enumerate(words):
                if w in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    design["special_layers"].add(words[i + 1])
    return design


# ------------------------------------------------------------------ checks
class Checker:
    def __init__(self):
        self.findings = []
        self.notes = []

    def fail(self, text):
        self.findings.append(text)

    def note(self, text):
        self.notes.append(text)


def cell_box(comp, lef, units):
    w, h = lef[comp["master"]][0] * units, lef[comp["master"]][1] * units
    if DEF_ORIENT.get(comp["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    return comp["x"], comp["y"], comp["x"] + w, comp["y"] + h


def check_footprint(chk, design, released, lef):
    if design["units"] != released["units"]:
        chk.fail(f"footprint: units {design['units']} against the released {released['units']}")
        return
    if design["die"] != released["die"]:
        chk.fail(f"footprint: die {design['die']} against the released {released['die']}")
    signal = {name: pin for name, pin in released["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    ours = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(ours)):
        if name not in ours:
            chk.fail(f"footprint: pin {name} is missing")
        elif name not in signal:
            chk.fail(f"footprint: pin {name} is not in the released layout")
        else:
            keys = ("layer", "rect", "x", "y")
            if tuple(ours[name][k] for k in keys) != tuple(signal[name][k] for k in keys):
                chk.fail(f"footprint: pin {name} at {ours[name]['layer']} ({ours[name]['x']} {ours[name]['y']}) "
                         f"against the released {signal[name]['layer']} ({signal[name]['x']} {signal[name]['y']})")
    def macros(layout):
        return {name: (c["master"], c["x"], c["y"], c["orient"]) for name, c in layout["components"].items()
                if c["master"] in lef and lef[c["master"]][2] == "BLOCK"}
    old, new = macros(released), macros(design)
    for name in sorted(set(old) | set(new)):
        if name not in new:
            chk.fail(f"footprint: macro {name} is missing")
        elif name not in old:
            chk.fail(f"footprint: macro {name} is not in the released layout")
        elif old[name] != new[name]:
            chk.fail(f"footprint: macro {name} {new[name][1:]} against the released {old[name][1:]}")
    hard_old = sorted(b[:4] for b in released["blockages"] if not b[4])
    hard_new = sorted(b[:4] for b in design["blockages"] if not b[4])
    if hard_old != hard_new:
        chk.fail(f"footprint: {len(hard_new)} hard placement blockages against the released {len(hard_old)}, "
                 f"{len(set(hard_old) ^ set(hard_new))} differing")
    chk.note(f"footprint: die, {len(signal)} signal pins, {len(old)} macros and {len(hard_old)} keep-outs "
             f"compared with the released layout")


def check_derived(chk, design, released, lef, partition):
    if design["units"] != released["units"]:
        chk.fail(f"derived: units {design['units']} against the released {released['units']}")
        return
    die, old_die = design["die"], released["die"]
    if (die[1], die[3]) != (old_die[1], old_die[3]):
        chk.fail(f"derived: die height {die[1]}-{die[3]} against the released {old_die[1]}-{old_die[3]}")
    old = {name: c for name, c in released["components"].items() if c["master"] == partition}
    if not old:
        chk.fail(f"derived: the released layout has no {partition}")
    for name, comp in sorted(old.items()):
        ours = design["components"].get(name)
        if ours is None:
            chk.fail(f"derived: partition {name} is missing")
        elif (ours["master"], ours["x"], ours["y"], ours["orient"]) != (comp["master"], comp["x"], comp["y"], comp["orient"]):
            chk.fail(f"derived: partition {name} {ours['master']} ({ours['x']} {ours['y']}) {ours['orient']} against "
                     f"the released {comp['master']} ({comp['x']} {comp['y']}) {comp['orient']}")
    extra = [n for n, c in design["components"].items() if c["master"] == partition and n not in old]
    for name in sorted(extra):
        chk.fail(f"derived: partition {name} is not in the released layout")
    macros = [cell_box(c, lef, design["units"]) for c in design["components"].values()
              if c["master"] in lef and lef[c["master"]][2] == "BLOCK" and c["x"] is not None]
    counts = {"left": 0, "right": 0, "top": 0, "bottom": 0}
    for name, pin in sorted(released["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(released, pin)
        ours = design["pins"].get(name)
        if ours is None or ours["x"] is None:
            chk.fail(f"derived: pin {name} is missing or not placed")
            continue
        here = pin_edge(design, ours)
        if here != edge:
            chk.fail(f"derived: pin {name} is on the {here} edge, the released on the {edge}")
            continue
        if ours["layer"] != pin["layer"] or ours["rect"] != pin["rect"]:
            chk.fail(f"derived: pin {name} is {ours['layer']} {ours['rect']}, the released {pin['layer']} {pin['rect']}")
            continue
        if edge == "left" and (ours["x"], ours["y"]) != (pin["x"], pin["y"]):
            chk.fail(f"derived: west pin {name} at ({ours['x']} {ours['y']}) against the released ({pin['x']} {pin['y']})")
        elif edge == "right" and (ours["y"] != pin["y"] or die[2] - ours["x"] != old_die[2] - pin["x"]):
            chk.fail(f"derived: east pin {name} at ({ours['x']} {ours['y']}), the released at height {pin['y']} "
                     f"and {old_die[2] - pin['x']} from the east edge")
        elif edge in ("top", "bottom") and any(box[0] <= ours["x"] <= box[2] for box in macros):
            chk.fail(f"derived: {edge} pin {name} at x {ours['x']} stands over a macro, not over a logic channel")
        else:
            counts[edge] += 1
    chk.note(f"derived: die height, {len(old)} partitions, and {counts['left']} west, {counts['right']} east, "
             f"{counts['top']} north and {counts['bottom']} south pins held to the released layout")


def check_utilization(chk, design, lef, cfg, units, report_only=False):
    """Cells over the free core: the rows less the hard placement blockages on them."""
    rows = design["rows"]
    if not rows:
        chk.fail("utilization: the DEF has no rows")
        return
    height = lef_row_height(lef) * units
    hard = [b for b in design["blockages"] if not b[4]]
    free = 0.0
    for x, y, nx, ny, sx in rows:
        x1 = x + nx * sx
        length = x1 - x
        for bx0, by0, bx1, by1, _ in hard:
            if by0 >= y + height or by1 <= y:
                continue
            length -= max(0, min(x1, bx1) - max(x, bx0))
        free += length * height
    free /= units * units
    macro_area = cell_area = 0.0
    for name, comp in design["components"].items():
        m = lef.get(comp["master"])
        if m is None:
            chk.fail(f"utilization: no LEF for {comp['master']} ({name})")
            continue
        area = m[0] * m[1]
        if m[2] == "BLOCK":
            macro_area += area
        elif comp["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        elif name.startswith("scan_tie_"):
            # the scan swap's ties on the scan data pins, gone once stitched
            continue
        else:
            cell_area += area
    util = cell_area / free if free > 0 else 1.0
    target = float(cfg["utilization"])
    tol = 0.02
    chk.note(f"starting utilization {util:.3f} of the free core ({cell_area:.0f} of {free:.0f} um2 of rows; "
             f"target {target} within {tol})")
    if report_only:
        if not target - tol <= util <= target + tol:
            chk.note(f"utilization: {util:.3f} is outside the released band {target - tol:.3f} to "
                     f"{target + tol:.3f}, which belongs to the released outline's derivation")
        return
    if util > target + tol:
        chk.fail(f"utilization: {util:.3f} is over {target + tol:.3f} (target {target})")
    if util < target - tol:
        chk.fail(f"utilization: {util:.3f} is under {target - tol:.3f} (target {target})")


def lef_row_height(lef):
    return 3.78


def matches(patterns, name):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*").replace(r"\?", "."), name) for p in patterns)


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    gaps = {"left": pin["x"] - x0, "right": x1 - pin["x"], "bottom": pin["y"] - y0, "top": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def check_pins(chk, design, cfg):
    edges = tcl_list(cfg.get("pin_edges", ""))
    rules = [(edges[i], tcl_list(edges[i + 1])) for i in range(0, len(edges), 2)]
    spans = tcl_list(cfg.get("pin_spans", ""))
    span_rules = [(spans[i], tcl_list(spans[i + 1])) for i in range(0, len(spans), 2)]
    groups = [tcl_list(g) for g in tcl_list(cfg.get("pin_groups", ""))]
    x0, y0, x1, y1 = design["die"]
    checked = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            chk.fail(f"pins: {name} is not placed")
            continue
        edge = pin_edge(design, pin)
        want = None
        span = None
        for pattern, (e, a, b) in ((p, s) for p, s in span_rules):
            if matches([pattern], name):
                want, span = e, (float(a), float(b))
                break
        if want is None:
            for g in groups:
                if matches(tcl_list(g[3]), name):
                    want, span = g[0], (float(g[1]), float(g[2]))
                    break
        if want is None:
            for e, patterns in rules:
                if matches(patterns, name):
                    want = e
                    break
        if want is None:
            chk.fail(f"pins: {name} has no edge in the settings")
            continue
        if edge != want:
            chk.fail(f"pins: {name} is on the {edge} edge, not the {want}")
        elif span:
            lo, hi = (x0, x1) if edge in ("top", "bottom") else (y0, y1)
            at = pin["x"] if edge in ("top", "bottom") else pin["y"]
            share = (at - lo) / (hi - lo)
            if not span[0] - 0.01 <= share <= span[1] + 0.01:
                chk.fail(f"pins: {name} stands at {share:.2f} of the {edge} edge, outside {span[0]}-{span[1]}")
        checked += 1
    chk.note(f"pins: {checked} signal pins on their edges")


def macro_rules(cfg, key):
    items = tcl_list(cfg.get(key, ""))
    return [(items[i], items[i + 1]) for i in range(0, len(items), 2)]


def check_macros(chk, design, lef, cfg, units):
    halos = [(p, float(h)) for p, h in macro_rules(cfg, "macro_halo")]
    orients = [(p, tcl_list(o)) for p, o in macro_rules(cfg, "macro_orient")]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows) + lef_row_height(lef) * units) if rows else design["die"]
    macros = []
    for name, comp in design["components"].items():
        m = lef.get(comp["master"])
        if m is None or m[2] != "BLOCK":
            continue
        if comp["status"] is None:
            chk.fail(f"macros: {name} is not placed")
            continue
        if comp["status"] not in ("FIXED", "FIRM"):
            chk.fail(f"macros: {name} is {comp['status']}, not fixed")
        box = cell_box(comp, lef, units)
        halo = next((h for p, h in halos if matches([p], name)), 0.0) * units
        macros.append((name, box, halo))
        orient = DEF_ORIENT.get(comp["orient"], comp["orient"])
        allowed = next((o for p, o in orients if matches([p], name)), None)
        if allowed is not None and orient not in allowed:
            chk.fail(f"macros: {name} stands in {orient}, not in {' '.join(allowed)}")
        die = design["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            chk.fail(f"macros: {name} lies outside the die")
    for i, (na, a, ha) in enumerate(macros):
        for nb, b, hb in macros[i + 1:]:
            gap = max(ha, hb)
            if a[0] - gap < b[2] and b[0] - gap < a[2] and a[1] - gap < b[3] and b[1] - gap < a[3]:
                chk.fail(f"halos: macros {na} and {nb} stand closer than their halo")
    inside = 0
    for name, comp in design["components"].items():
        m = lef.get(comp["master"])
        if m is None or m[2] == "BLOCK" or comp["x"] is None:
            continue
        box = cell_box(comp, lef, units)
        for mn, mb, halo in macros:
            if box[0] < mb[2] + halo and mb[0] - halo < box[2] and box[1] < mb[3] + halo and mb[1] - halo < box[3]:
                inside += 1
                if inside <= 10:
                    chk.fail(f"halos: cell {name} lies inside the halo of {mn}")
                break
    if inside > 10:
        chk.fail(f"halos: {inside} cells lie inside macro halos in all")
    chk.note(f"macros: {len(macros)} checked")


def check_scan(chk, design, lef, cfg, used=None):
    chains = tcl_list(cfg.get("scan_chains", ""))
    chains = [chains[i:i + 4] for i in range(0, len(chains), 4)]
    scan_prefix = cfg.get("scan_prefix", "sg13g2_sdfrbp")
    comps = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            pin_net[(inst, pin)] = net
    def port_net(port):
        return pin_net.get(("PIN", port), design["pins"].get(port, {}).get("net"))
    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = lef.get(comps[inst]["master"]) if inst in comps else None
            if master and master[3].get(pin) == "OUTPUT":
                return (inst, pin)
        return None
    def clock_root(inst):
        """The port that clocks a register, through buffers, inverters, gates and the functional mux arm."""
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            d = driver(net)
            if d is None:
                return None
            if d[0] == "PIN":
                return d[1]
            master = comps[d[0]]["master"]
            for arm in ("CLK", "A0", "A"):
                if (d[0], arm) in pin_net:
                    net = pin_net[(d[0], arm)]
                    break
            else:
                return None
        return None
    # Spare flip-flops are on no chain and no clock, by design, until a
    # metal-only change wires them in.
    spare_prefix = cfg.get("spare_prefix")
    spare_flops = {n for n, c in comps.items() if c["master"].startswith(scan_prefix)
                   and spare_prefix and n.startswith(spare_prefix)
                   and connection_list.plain(n) not in (used or ())}
    scan_flops = {n for n, c in comps.items() if c["master"].startswith(scan_prefix) and n not in spare_flops}
    domain = {n: clock_root(n) for n in scan_flops}
    on_chain = set()
    for number, clock, port_in, port_out in chains:
        net = port_net(port_in)
        out_net = port_net(port_out)
        if net is None or out_net is None:
            chk.fail(f"scan: chain {number} has no port {port_in} or {port_out}")
            continue
        order = []
        seen = set()
        while True:
            reach = through_buffers(net, nets, comps, pin_net)
            loads = [(i, p) for n in reach for i, p in nets.get(n, []) if p == "SCD" and i in scan_flops]
            if out_net in reach and not loads:
                break
            strays = [i for n in reach for i, p in nets.get(n, []) if p == "SCD" and i in spare_flops]
            if used is not None and not loads and len(strays) == 1 and strays[0] not in seen:
                flop = strays[0]
                chk.fail(f"scan: chain {number} runs through the spare flop {flop}, which the connection list does not name")
                seen.add(flop)
                net = pin_net.get((flop, "Q"))
                if net is None:
                    chk.fail(f"scan: chain {number} stops at {flop}, whose Q drives nothing")
                    break
                continue
            if len(loads) != 1:
                chk.fail(f"scan: chain {number} breaks at net {net} ({len(loads)} scan inputs on it)")
                break
            flop = loads[0][0]
            if flop in seen:
                chk.fail(f"scan: chain {number} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                chk.fail(f"scan: chain {number} stops at {flop}, whose Q drives nothing")
                break
        wrong = [f for f in order if domain.get(f) != clock]
        if wrong:
            chk.fail(f"scan: chain {number} ({clock}) holds {len(wrong)} registers of other domains, "
                     f"such as {wrong[0]} ({domain.get(wrong[0])})")
        want = {f for f, d in domain.items() if d == clock}
        missing = want - set(order)
        if missing:
            chk.fail(f"scan: chain {number} ({clock}) lacks {len(missing)} of its domain's registers, "
                     f"such as {sorted(missing)[0]}")
        if order and is_sync_stage(order[-1], comps, nets, pin_net, domain, driver):
            chk.fail(f"scan: chain {number} ends on the synchronizer stage {order[-1]}")
        on_chain |= set(order)
        chk.note(f"scan: chain {number} ({clock}) {len(order)} registers")
    off = scan_flops - on_chain
    if off:
        chk.fail(f"scan: {len(off)} scan flops are on no chain, such as {sorted(off)[0]}")


def through_buffers(net, nets, comps, pin_net):
    """The net and the nets behind buffers (port buffers, repair buffers, hold
    cells) and inverters, which routed layouts put on chain links, that it feeds."""
    found, todo = [], [net]
    while todo:
        n = todo.pop()
        if n is None or n in found:
            continue
        found.append(n)
        for inst, pin in nets.get(n, []):
            if inst in comps and pin == "A" and re.match(r"sg13g2_(buf|dlygate)", comps[inst]["master"]):
                todo.append(pin_net.get((inst, "X")))
            elif inst in comps and pin == "A" and re.match(r"sg13g2_inv_", comps[inst]["master"]):
                todo.append(pin_net.get((inst, "Y")))
    return found


def is_sync_stage(flop, comps, nets, pin_net, domain, driver):
    """A synchronizer stage: its data come from another domain (or a constant), or from such a stage alone."""
    def foreign_or_tie(inst):
        d = driver(pin_net.get((inst, "D")))
        if d is None or d[0] == "PIN":
            return False
        if comps[d[0]]["master"].startswith("sg13g2_tie"):
            return True
        return d[0] in domain and domain[d[0]] != domain[inst]
    def only_load(inst):
        net = pin_net.get((inst, "Q"))
        loads = [(i, p) for i, p in nets.get(net, []) if i != inst and p != "SCD" and i != "PIN"]
        return len(loads) == 1 and loads[0][1] == "D"
    if foreign_or_tie(flop) and only_load(flop):
        return True
    d = driver(pin_net.get((flop, "D")))
    return bool(d and d[0] in domain and d[1] == "Q" and domain[d[0]] == domain[flop]
                and foreign_or_tie(d[0]) and only_load(d[0]))


def check_layers(chk, design, cfg, layers, limits):
    lo, hi = cfg.get("route_min"), cfg.get("route_max")
    if lo not in layers or hi not in layers:
        chk.fail(f"layers: routing layers {lo}-{hi} are not the kit's")
        return
    signal = layers[layers.index(lo):layers.index(hi) + 1]
    supply_layers = tcl_list(cfg.get("pdn_pins", ""))
    for name, pin in design["pins"].items():
        if pin["layer"] is None:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in supply_layers:
                chk.fail(f"layers: supply pin {name} is on {pin['layer']}, not on {' '.join(supply_layers)}")
        elif pin["layer"] not in signal:
            chk.fail(f"layers: pin {name} is on {pin['layer']}, outside {lo}-{hi}")
    if limits:
        routing = limits.get("routing", {})
        if routing.get("top_layer") and routing["top_layer"] != hi:
            chk.fail(f"layers: signals end at {hi}, the limits at {routing['top_layer']}")
        top_supply = routing.get("top_supply_layer")
        if top_supply:
            for layer in design["special_layers"]:
                if layer in layers and layers.index(layer) > layers.index(top_supply):
                    chk.fail(f"layers: the grid uses {layer}, above the limit {top_supply}")
            if top_supply not in supply_layers:
                chk.fail(f"layers: supply pins on {' '.join(supply_layers)}, the limits' top supply layer is {top_supply}")
    chk.note(f"layers: signal {lo}-{hi}, supply pins on {' '.join(supply_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits")
    parser.add_argument("--report")
    parser.add_argument("--connections", help="connection list of a metal-only change")
    parser.add_argument("--released", help="the released layout whose footprint a second grade keeps")
    parser.add_argument("--derived-from", help="the released layout whose partitions and west and east pins a "
                        "top with an outline derived again keeps")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cfg = read_settings(args.settings)
    lefs = [os.path.join(flow_home, TECH_LEF), os.path.join(flow_home, KIT_LEF)] + args.lef
    sram = cfg.get("macro_lefs", "")
    lefs += [p for p in tcl_list(sram) if os.path.exists(p)]
    lef, layers = read_lef(lefs)
    layers = [l for l in layers if re.fullmatch(r"Metal\d|TopMetal\d", l)]
    design = read_def(args.def_file)
    units = design["units"]
    limits = None
    limits_path = args.limits or f"signoff/{args.design}.limits.toml"
    if os.path.exists(limits_path):
        limits = tomllib.loads(pathlib.Path(limits_path).read_text())

    used = None
    if args.connections:
        try:
            rows = connection_list.read(args.connections)
            used = set(connection_list.used_spares(rows, cfg.get("spare_prefix", connection_list.SPARE_PREFIX)))
        except (OSError, ValueError) as error:
            raise SystemExit(f"check_floorplan.py: cannot read the connection list: {error}")
    chk = Checker()
    if design["die"] is None:
        chk.fail("the DEF has no die area")
    else:
        start = read_def(args.start_def) if args.start_def else design
        check_utilization(chk, start, lef, cfg, start["units"], report_only=bool(args.released))
        if args.released:
            check_footprint(chk, design, read_def(args.released), lef)
        if args.derived_from:
            check_derived(chk, design, read_def(args.derived_from), lef, cfg.get("partition", ""))
        check_macros(chk, design, lef, cfg, units)
        check_pins(chk, design, cfg)
        check_scan(chk, design, lef, cfg, used)
        check_layers(chk, design, cfg, layers, limits)
    lines = [f"note: {n}" for n in chk.notes] + [f"FAIL: {f}" for f in chk.findings]
    lines.append(f"floorplan check of {args.design}: {'FAIL' if chk.findings else 'PASS'} "
                 f"({len(chk.findings)} finding(s))")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    return 1 if chk.findings else 0


if __name__ == "__main__":
    sys.exit(main())

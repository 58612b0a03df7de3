#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

KIT_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# CLASSES
# First match wins. Names are those that the flow's own scripts and the
# layout tool's repairs give the cells they add.
CLASSES = [
    ("fill", lambda name, master: master.startswith(("sg13g2_fill", "sg13g2_decap"))),
    ("antenna cells", lambda name, master: master == "sg13g2_antennanp"),
    ("spares", lambda name, master: name.startswith("spare_")),
    ("scan", lambda name, master: re.match(r"(scan_|lockup)", name)),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("trunk and test clock", lambda name, master: re.match(r"(sclk_trunk|sclk_end|sclk_ungated|sclk_pad|sclk_enable|\w*tck_repeater)", name)),
    ("clock trees", lambda name, master: re.match(r"(clkbuf|clkload|clone_clk|cts|sclk_region|sram_leaf|\w+_test_pad|\w+_tree_pad|\w+_gate_feed_|u_channel_\d+_\w+_pad|delaybuf)", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name)),
    ("hold cells", lambda name, master: re.match(r"hold\d+", name)),
    ("electrical repair", lambda name, master: re.match(r"(max_length|load_slew|fanout|max_cap|wire|slew)\d+", name)),
    ("timing repair", lambda name, master: re.match(r"(rebuffer|remap|split|clone|gate_clone|place|resize)\d*", name)),
]


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)), macro in blocks)
                if macro and re.match(r"\s*CLASS\s+BLOCK", line):
                    blocks.add(macro)
                    if macro in sizes:
                        sizes[macro] = sizes[macro][:2] + (True,)
    return sizes


def components(def_path):
    cells = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if inside and match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def classify(name, master, synthesized, placement_buffers=frozenset()):
    for label, test in CLASSES:
        if test(name, master):
            # The timing-driven placement's buffers carry timing repair's
            # names, but the placer puts them in by its electrical repair on
            # long and loaded nets (the sizing at placement and global route
            # found most held by neither a path nor a limit): they count as
            # electrical repair.
            if label == "timing repair" and name in placement_buffers:
                return "electrical repair"
            return label
    if name in synthesized:
        return "synthesized"
    return "other: " + re.sub(r"\d+$", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the synthesized netlist (the floorplan)")
    parser.add_argument("--stage", action="append", nargs=2, metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--core", type=float, help="free core in um2, for the utilization line")
    parser.add_argument("--placement", help="DEF of the global placement, whose new buffers are the placer's "
                        "electrical repair")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = lef_sizes([os.path.join(flow_home, KIT_LEF)] + args.lef)
    for path in [args.start] + [d for _, d in args.stage]:
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1
    synthesized = set(components(args.start))
    placement_buffers = frozenset()
    if args.placement:
        if not os.path.exists(args.placement):
            print(f"FAIL: {args.placement} is missing")
            return 1
        placement_buffers = frozenset(name for name in components(args.placement) if name not in synthesized)

    table = []
    labels = []
    for stage, path in args.stage:
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in components(path).items():
            if master not in sizes:
                print(f"FAIL: no LEF size for {master} ({name})")
                return 1
            width, height, block = sizes[master]
            if block:
                continue
            label = classify(name, master, synthesized, placement_buffers)
            counts[label] += 1
            areas[label] += width * height
            if label not in labels:
                labels.append(label)
        table.append((stage, counts, areas))

    order = ["synthesized", "scan", "tie cells", "spares", "port buffers", "electrical repair", "timing repair",
             "trunk and test clock", "clock trees", "hold cells", "antenna cells"]
    labels = [l for l in order if l in labels] + sorted(l for l in labels if l not in order and l != "fill")
    width = max(len(l) for l in labels + ["total (no fill)"] + (["total less spares"] if "spares" in labels else []))
    print(f"{'class':<{width}}" + "".join(f" {stage:>22}" for stage, _, _ in table))
    print(f"{'':<{width}}" + "".join(f" {'cells':>9} {'um2':>12}" for _ in table))
    for label in labels:
        print(f"{label:<{width}}" + "".join(f" {c[label]:>9} {a[label]:>12.0f}" for _, c, a in table))
    totals = [(sum(c[l] for l in labels), sum(a[l] for l in labels)) for _, c, a in table]
    print(f"{'total (no fill)':<{width}}" + "".join(f" {n:>9} {a:>12.0f}" for n, a in totals))
    if "spares" in labels:
        print(f"{'total less spares':<{width}}"
              + "".join(f" {n - counts['spares']:>9} {a - areas['spares']:>12.0f}"
                        for (n, a), (_, counts, areas) in zip(totals, table)))
    if args.core:
        print(f"{'utilization':<{width}}" + "".join(f" {'':>9} {a / args.core:>11.1%} " for _, a in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())

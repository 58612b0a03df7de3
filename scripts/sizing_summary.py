#!/usr/bin/env python3
"""Sums up the sizing of the repair classes (flow/sizing.tcl) of one stage.

    scripts/sizing_summary.py --stage NAME TSV... [--hold HOLD.tsv]

The TSVs are the shards of one stage's trials. With --placement and
--start, the global placement's own buffers (named as timing repair) count as
electrical repair, as in scripts/growth_report.py. For each class (timing,
electrical) and verdict: cells and area; for the buffers that can go, how
many have their slack through them above 0.5, 1 and 2 ns; for those that
hold, which limit or path holds them. With --hold: hold cells and area by
end class and by the stage that added them. A missing column, an unknown
verdict or an empty input stops the summary.
"""
import argparse
import collections
import csv
import re
import sys

VERDICTS = ("can go", "not a buffer")


def rows_of(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                rows.append(row)
    return rows


def names_of(path):
    names = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    if not names:
        sys.exit(f"{path}: no component")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--stage", required=True)
    parser.add_argument("tsv", nargs="+")
    parser.add_argument("--hold")
    parser.add_argument("--placement", help="DEF of the global placement: its new buffers count as electrical repair")
    parser.add_argument("--start", help="DEF of the synthesized netlist (the floorplan), with --placement")
    args = parser.parse_args()
    rows = rows_of(args.tsv)
    if not rows and args.hold:
        rows = []
    elif args.placement:
        if not args.start:
            sys.exit("--placement needs --start")
        placement_buffers = set(names_of(args.placement)) - set(names_of(args.start))
        for row in rows:
            if row["class"] == "timing" and row["cell"] in placement_buffers:
                row["class"] = "electrical"
                row["verdict"] = row["verdict"]
    if not rows and not args.hold:
        sys.exit(f"no trial in {' '.join(args.tsv)}")
    need = {"cell", "class", "area_um2", "slack_through", "slack_removed", "verdict"}
    if rows and not need <= set(rows[0]):
        sys.exit(f"columns missing: {sorted(need - set(rows[0]))}")
    names = [row["cell"] for row in rows]
    if len(set(names)) != len(names):
        sys.exit("a cell appears in two shards")
    table = collections.defaultdict(lambda: [0, 0.0])
    slack_bins = collections.defaultdict(lambda: [0, 0, 0])
    for row in rows:
        verdict = row["verdict"]
        if verdict not in VERDICTS and not verdict.startswith("holds: "):
            sys.exit(f"unknown verdict '{verdict}' for {row['cell']}")
        key = (row["class"], verdict)
        table[key][0] += 1
        table[key][1] += float(row["area_um2"])
        if verdict == "can go" and row["slack_through"] not in ("untimed",):
            slack = float(row["slack_through"])
            for i, bound in enumerate((0.5, 1.0, 2.0)):
                if slack > bound:
                    slack_bins[row["class"]][i] += 1
    print(f"sizing at {args.stage}: {len(rows)} repair cells, each taken out alone")
    print(f"{'class':11s} {'verdict':32s} {'cells':>6s} {'um2':>9s}")
    for (cls, verdict), (cells, area) in sorted(table.items()):
        print(f"{cls:11s} {verdict:32s} {cells:6d} {area:9.0f}")
    for cls, (a, b, c) in sorted(slack_bins.items()):
        print(f"{cls}: of those that can go, slack through them above 0.5 / 1 / 2 ns: {a} / {b} / {c}")
    if args.hold:
        holds = rows_of([args.hold])
        if not holds:
            sys.exit(f"{args.hold}: no hold cell")
        by = collections.defaultdict(lambda: [0, 0.0])
        for row in holds:
            by[(row["end_class"], row["added"])][0] += 1
            by[(row["end_class"], row["added"])][1] += float(row["area_um2"])
        print()
        print(f"hold cells: {len(holds)}")
        print(f"{'end class':44s} {'added':8s} {'cells':>6s} {'um2':>9s}")
        for (cls, added), (cells, area) in sorted(by.items()):
            print(f"{cls:44s} {added:8s} {cells:6d} {area:9.0f}")


if __name__ == "__main__":
    main()

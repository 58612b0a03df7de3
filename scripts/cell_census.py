#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_report import DELAY_MIX, MIX  # noqa: E402

KIT = "sg13g2_"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter",
            "localparam", "supply0", "supply1", "tri", "defparam", "specify", "function", "task"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.]*(?:\s*\[\d+\])?)\s*\(", re.S)


# ------------------------------------------------------------------ reading
def modules(path):
    """Each module's instances, by the type instantiated."""
    text = pathlib.Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        counts = collections.Counter()
        body = match.group(2)
        # the port list ends at the first semicolon
        for statement in body.split(";")[1:]:
            item = INSTANCE.match(statement)
            if item and item.group(1) not in KEYWORDS:
                counts[item.group(1)] += 1
        found[match.group(1)] = counts
    return found


def flatten(found, top):
    cells = collections.Counter()
    for kind, count in found[top].items():
        if kind in found:
            for leaf, number in flatten(found, kind).items():
                cells[leaf] += number * count
        else:
            cells[kind] += count
    return cells


# ------------------------------------------------------------------ functions
# The rows of the census, in the order of the spare mix; the kinds of
# AND-OR-invert and OR-AND-invert and the flip-flop types each get a row.
def function(cell):
    base = re.sub(r"_\d+$", "", cell.removeprefix(KIT))
    if base == "inv":
        return "inverter"
    if base in ("nand2", "nand2b"):
        return "NAND2"
    if base in ("nor2", "nor2b"):
        return "NOR2"
    if re.fullmatch(r"a\d+oi", base):
        return f"AND-OR-invert {base}"
    if re.fullmatch(r"o\d+ai", base):
        return f"OR-AND-invert {base}"
    if re.fullmatch(r"x(n)?or\d", base):
        return "XOR/XNOR"
    if base == "mux2":
        return "2:1 mux"
    if base == "buf":
        return "buffer"
    if re.fullmatch(r"s?df\w*", base):
        return f"flip-flop {base}"
    if base.startswith("dlygate"):
        return "delay"
    return "other"


ORDER = ["inverter", "NAND2", "NOR2", "AND-OR-invert", "OR-AND-invert", "XOR/XNOR", "2:1 mux", "buffer",
         "flip-flop", "delay", "other"]


def row_key(row):
    head = next(i for i, name in enumerate(ORDER) if row.startswith(name))
    return head, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="synthesized netlists, build/LEVEL/synth.v")
    parser.add_argument("--top", action="append", default=[], help="top module of each netlist, in order "
                        "(the module that no other instantiates if not given)")
    args = parser.parse_args()

    columns = []
    for index, path in enumerate(args.netlist):
        if not pathlib.Path(path).exists():
            print(f"FAIL: cannot read {path}")
            return 1
        found = modules(path)
        used = {kind for counts in found.values() for kind in counts}
        tops = [args.top[index]] if index < len(args.top) else [m for m in found if m not in used]
        if len(tops) != 1 or tops[0] not in found:
            print(f"FAIL: {path}: no single top module ({' '.join(tops) or 'none'})")
            return 1
        cells = flatten(found, tops[0])
        kit = collections.Counter({c: n for c, n in cells.items() if c.startswith(KIT)})
        blocks = collections.Counter({c: n for c, n in cells.items() if not c.startswith(KIT)})
        columns.append((tops[0], kit, blocks))

    # the spare mix: a group of the grid, and the delay cells of the groups between SRAM columns
    mix = collections.Counter(function(cell) for cell in MIX.values())
    delays = collections.Counter(function(cell) for cell in DELAY_MIX.values())

    rows = collections.defaultdict(collections.Counter)
    for top, kit, _ in columns:
        for cell, count in kit.items():
            rows[function(cell)][top] += count
    for row in list(mix) + list(delays):
        rows.setdefault(row, collections.Counter())

    width = max(len(r) for r in rows) + 2
    print(f"{'function':<{width}}" + "".join(f" {top:>18}" for top, _, _ in columns) + f" {'spare group':>14}")
    print(f"{'':<{width}}" + "".join(f" {'cells':>8} {'share':>9}" for _ in columns) + f" {'cells':>14}")
    totals = [sum(kit.values()) for _, kit, _ in columns]
    for row in sorted(rows, key=row_key):
        spare = f"{mix[row]}" + (f" + {delays[row]}" if delays[row] else "")
        print(f"{row:<{width}}"
              + "".join(f" {rows[row][top]:>8} {rows[row][top] / max(1, total):>9.1%}"
                        for (top, _, _), total in zip(columns, totals))
              + f" {spare:>14}")
    print(f"{'standard cells':<{width}}" + "".join(f" {total:>8} {'':>9}" for total in totals)
          + f" {sum(mix.values()):>7} + {sum(delays.values())}")

    # CELL TYPES
    print()
    print("cell types of each function")
    for row in sorted(rows, key=row_key):
        for top, kit, _ in columns:
            kinds = sorted(((c, n) for c, n in kit.items() if function(c) == row), key=lambda item: -item[1])
            if kinds:
                listed = ", ".join(f"{c.removeprefix(KIT)} {n}" for c, n in kinds)
                print(f"  {row:<{width}} {top:<12} {listed}")
    for top, _, blocks in columns:
        if blocks:
            print(f"  {'blocks and macros':<{width}} {top:<12} " + ", ".join(f"{c} {n}" for c, n in sorted(blocks.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

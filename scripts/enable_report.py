#!/usr/bin/env python3
"""Registers with an enable and no clock gate, by unit, in a synthesized netlist.

    scripts/enable_report.py --netlist synth.v [--gate CELL] [--flops REGEX]

A register whose instance name carries an enabled cell type ($_DFFE_,
$_SDFFE_, $_SDFFCE_, $_DFFSRE_) loads through a multiplexer in front of its
flop; one whose clock pin is on a clock gate's output net takes no clock while
it holds. The report counts, for each unit (the first part of the
instance name, or "top"), its flops, those with an enable, and those behind a
clock gate. Every line of the netlist that starts a cell is read; a flop
without a clock pin stops the report.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")
ENABLED = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE)_")


def cells(path):
    current = None
    for line in open(path):
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current = [match.group(1), match.group(2).lstrip("\\"), {}]
            continue
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current[2][pin.group(1)] = pin.group(2).strip()
            elif line.strip().startswith(");"):
                yield current
                current = None


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", default="sg13g2_slgcp_1", help="the clock gate cell")
    parser.add_argument("--flops", default=r"^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|dfrbn|dlhq|dllr)", help="flop cells")
    args = parser.parse_args()
    flop = re.compile(args.flops)
    all_cells = list(cells(args.netlist))
    if not all_cells:
        sys.exit(f"{args.netlist}: no cell read")
    gated_nets = {pins.get("GCLK") for master, name, pins in all_cells if master == args.gate}
    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for master, name, pins in all_cells:
        if not flop.match(master):
            continue
        clock = pins.get("CLK")
        if clock is None:
            sys.exit(f"{args.netlist}: flop {name} ({master}) has no CLK pin")
        row = rows[unit_of(name)]
        row[0] += 1
        enabled = bool(ENABLED.search(name))
        gated = clock in gated_nets
        row[1] += enabled
        row[2] += gated
        row[3] += enabled and not gated
    print(f"{'unit':24s} {'flops':>6s} {'enable':>7s} {'gated':>6s} {'enable, no gate':>16s}")
    for unit in sorted(rows):
        flops, enabled, gated, ungated = rows[unit]
        print(f"{unit:24s} {flops:6d} {enabled:7d} {gated:6d} {ungated:16d}")
    total = [sum(r[i] for r in rows.values()) for i in range(4)]
    print(f"{'all':24s} {total[0]:6d} {total[1]:7d} {total[2]:6d} {total[3]:16d}")
    print(f"clock gates: {len(gated_nets)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

INSTANCE = "u_read_port.capture[99]$_DFF_P_"
STEP_UM = 0.48


def main():
    parser = argparse.ArgumentParser(description="A copy of a GDS with one instance of its top cell moved east.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    found = [inst for inst in top.each_inst() if INSTANCE in (inst.properties() or {}).values()]
    if len(found) != 1:
        print(f"move_cell.py: {len(found)} instances named {INSTANCE} in {args.gds}")
        return 1
    found[0].transform(db.Trans(round(STEP_UM / layout.dbu), 0))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"{INSTANCE} moved {STEP_UM} um east: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

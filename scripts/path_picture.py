#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import cell_box, read_def, read_lef  # noqa: E402
from spare_picture import write_png  # noqa: E402

BACKGROUND = (0, 0, 0)
ROW = (40, 40, 48)
CELL = (80, 80, 80)
MACRO = (40, 70, 140)
# one colour a unit, in the order of the cells file
COLOURS = [(255, 60, 60), (255, 200, 0), (60, 220, 60), (0, 200, 255), (255, 60, 220),
           (255, 140, 0), (160, 120, 255), (255, 255, 255), (120, 255, 200), (200, 160, 80)]


def read_cells(path):
    """{unit: [instance, ...]} in path order, from unit_paths.tcl's cells file."""
    units = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 3:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line '{line}'")
        units.setdefault(words[0], []).append(words[1])
    if not units:
        raise SystemExit(f"FAIL {path}: no path cells")
    return units


def main():
    parser = argparse.ArgumentParser(description="a level's layout with the worst path of each unit drawn")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="unit_paths.tcl's cells file")
    parser.add_argument("--unit", action="append", help="units to draw (default: every unit)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = read_cells(args.cells)
    if args.unit:
        unknown = [name for name in args.unit if name not in units]
        if unknown:
            print(f"FAIL: no unit {', '.join(unknown)} in {args.cells}")
            return 1
        units = {name: units[name] for name in args.unit}
    design = read_def(args.def_file)
    lef, _ = read_lef(args.lef)
    scale_units = design["units"]
    # the DEF escapes brackets in names; the timer's names do not
    comps = {name.replace("\\", ""): comp for name, comp in design["components"].items()}
    missing = sorted({name for cells in units.values() for name in cells if name not in comps})
    if missing:
        print(f"FAIL: the layout has no cell {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))
        return 1

    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def dot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    def fill(box, colour, least=1):
        left = int((box[0] - x0) * scale)
        right = max(left + least, int((box[2] - x0) * scale))
        top = int((y1 - box[3]) * scale)
        bottom = max(top + least, int((y1 - box[1]) * scale))
        for y in range(max(0, top), min(height, bottom)):
            for x in range(max(0, left), min(width, right)):
                dot(x, y, colour)

    def line(a, b, colour):
        ax, ay = (a[0] - x0) * scale, (y1 - a[1]) * scale
        bx, by = (b[0] - x0) * scale, (y1 - b[1]) * scale
        steps = int(max(abs(bx - ax), abs(by - ay))) + 1
        for step in range(steps + 1):
            x = round(ax + (bx - ax) * step / steps)
            y = round(ay + (by - ay) * step / steps)
            for dx in (0, 1):
                for dy in (0, 1):
                    dot(x + dx, y + dy, colour)

    row_height = min((m[1] for m in lef.values() if m[2] == "CORE" and m[1] > 0), default=0) * scale_units
    for x, y, count, _, step in design["rows"]:
        fill((x, y, x + count * step, y + row_height), ROW)
    for name, comp in comps.items():
        if comp.get("x") is None or comp["master"] not in lef:
            continue
        fill(cell_box(comp, lef, scale_units), MACRO if lef[comp["master"]][2] == "BLOCK" else CELL)

    for index, (unit, cells) in enumerate(units.items()):
        colour = COLOURS[index % len(COLOURS)]
        boxes = [cell_box(comps[name], lef, scale_units) for name in cells if comps[name]["master"] in lef]
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes]
        for a, b in zip(centres, centres[1:]):
            line(a, b, colour)
        for box in boxes:
            fill(box, colour, least=4)
        span_x = (max(c[0] for c in centres) - min(c[0] for c in centres)) / scale_units if centres else 0
        span_y = (max(c[1] for c in centres) - min(c[1] for c in centres)) / scale_units if centres else 0
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(centres, centres[1:])) / scale_units
        print(f"{unit}: colour {colour}, {len(cells)} cells over {span_x:.0f} x {span_y:.0f} um, "
              f"{length:.0f} um from cell to cell")
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import cell_box, read_def, read_lef  # noqa: E402
from spare_picture import write_png  # noqa: E402

# colours (RGB)
BACKGROUND = (0, 0, 0)
ROW = (40, 40, 48)
CELL = (90, 90, 90)
MACRO = (40, 70, 140)
SPARE = (150, 0, 120)
USED = (255, 60, 220)
WIRE = (255, 230, 0)

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def connection_list(path):
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows:
        raise SystemExit(f"eco_picture: {path} holds no connection")
    return rows


def net_segments(def_path, names):
    """Wire segments of the named nets from the DEF's NETS section, as point pairs."""
    segments = {name: [] for name in names}
    text = pathlib.Path(def_path).read_text(errors="replace")
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in segments:
            continue
        for part in re.split(r"\bNEW\b|\+ ROUTED\b", statement)[1:]:
            points = []
            for x, y in POINT.findall(part):
                last = points[-1] if points else None
                points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            segments[words[1]].extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description="the top with a metal-only change's used spares and nets marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--connections", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = connection_list(args.connections)
    used = {row["instance"] for row in rows if row["action"] == "connect" and row["instance"].startswith(args.prefix)}
    nets = {row["net"] for row in rows if row["action"] == "connect"}
    design = read_def(args.def_file)
    lef, _ = read_lef(args.lef)
    units = design["units"]
    missing = sorted(name for name in used if name not in design["components"])
    if missing:
        print(f"FAIL: the layout has no cell {', '.join(missing)}")
        return 1

    x0, y0, x1, y1 = [v * units for v in args.area] if args.area else design["die"]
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

    row_height = min((m[1] for m in lef.values() if m[2] == "CORE" and m[1] > 0), default=0) * units
    for x, y, count, _, step in design["rows"]:
        fill((x, y, x + count * step, y + row_height), ROW)
    marked = []
    for name, comp in design["components"].items():
        if comp.get("x") is None or comp["master"] not in lef:
            continue
        box = cell_box(comp, lef, units)
        if name in used:
            marked.append(box)
        elif name.startswith(args.prefix):
            fill(box, SPARE, least=2)
        elif lef[comp["master"]][2] == "BLOCK":
            fill(box, MACRO)
        else:
            fill(box, CELL)

    # wires two pixels wide, the used spares over them
    segments = net_segments(args.def_file, nets)
    empty = sorted(name for name, items in segments.items() if not items)
    for (ax, ay), (bx, by) in (s for items in segments.values() for s in items):
        fill((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), WIRE, least=2)
    for box in marked:
        fill(box, USED, least=4)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(marked)} used spares, "
          f"{sum(len(items) for items in segments.values())} wire segments of {len(nets)} changed nets")
    if empty:
        print(f"note: no wire in the layout for {', '.join(empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

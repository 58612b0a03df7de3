#!/usr/bin/env python3
import argparse
import pathlib
import struct
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import cell_box, read_def, read_lef  # noqa: E402

# colours (RGB)
BACKGROUND = (0, 0, 0)
ROW = (40, 40, 48)
CELL = (120, 120, 120)
MACRO = (40, 70, 140)
SPARE = (255, 0, 200)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description="placement picture of a level with its spare cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    lef, _ = read_lef(args.lef)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, least=1):
        left = int((box[0] - x0) * scale)
        right = max(left + least, int((box[2] - x0) * scale))
        top = int((y1 - box[3]) * scale)
        bottom = max(top + least, int((y1 - box[1]) * scale))
        for y in range(max(0, top), min(height, bottom)):
            start = y * width * 3
            for x in range(max(0, left), min(width, right)):
                pixels[start + 3 * x:start + 3 * x + 3] = bytes(colour)

    row_height = min((m[1] for m in lef.values() if m[2] == "CORE" and m[1] > 0), default=0) * units
    for x, y, count, _, step in design["rows"]:
        fill((x, y, x + count * step, y + row_height), ROW)
    spares = []
    for name, comp in design["components"].items():
        if comp.get("x") is None or comp["master"] not in lef:
            continue
        box = cell_box(comp, lef, units)
        if name.startswith(args.prefix):
            spares.append(box)
        elif lef[comp["master"]][2] == "BLOCK":
            fill(box, MACRO)
        else:
            fill(box, CELL)
    # spares last, two pixels at least, so that a group shows at any scale
    for box in spares:
        fill(box, SPARE, least=2)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(spares)} spare cells marked")
    return 0 if spares else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

ROWS = 6
SITES = 200
SITE_W = 480
ROW_H = 3780
INV_AREA = 1.44 * 3.78
TARGET = 0.53

free = ROWS * SITES * SITE_W / 1000 * ROW_H / 1000
count = round(TARGET * free / INV_AREA)
die_w = SITES * SITE_W + 2 * 4800
die_h = (ROWS + 2) * ROW_H

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rdc_channel ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die_w} {die_h} ) ;"]
for row in range(ROWS):
    orient = "FS" if row % 2 == 0 else "N"
    lines.append(f"ROW ROW_{row} CoreSite 4800 {(row + 1) * ROW_H} {orient} DO {SITES} BY 1 STEP {SITE_W} 0 ;")
lines.append(f"COMPONENTS {count} ;")
per_row = (count + ROWS - 1) // ROWS
for index in range(count):
    row, slot = divmod(index, per_row)
    orient = "FS" if row % 2 == 0 else "N"
    lines.append(f"    - u{index} sg13g2_inv_1 + PLACED ( {4800 + slot * 1440} {(row + 1) * ROW_H} ) {orient} ;")
lines += ["END COMPONENTS", "END DESIGN", ""]
open("placed.def", "w").write("\n".join(lines))
print(f"{count} inverters, {count * INV_AREA / free:.4f} of {free:.2f} um2")

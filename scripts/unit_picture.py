#!/usr/bin/env python3
"""Small PNG of the placed cells coloured by the top-level unit that each belongs to."""

import argparse
import pathlib
import subprocess
import sys
import tempfile

DUMP_SCRIPT = r'''
import odb
database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
units = 1.0 * block.getDbUnitsPerMicron()
with open(OUT, "w") as stream:
    box = block.getDieArea()
    stream.write(f"die {box.xMax() / units} {box.yMax() / units}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAP")):
            continue
        box = inst.getBBox()
        name = inst.getName()
        unit = name.split(".")[0] if name.startswith("u_") else "top"
        if master.isBlock():
            unit = "macro"
        stream.write(f"{unit} {box.xMin() / units} {box.yMin() / units} {box.xMax() / units} {box.yMax() / units}\n")
'''

COLOURS = {
    "macro": (90, 90, 90), "u_conflict_table": (228, 26, 28), "u_req_pipe": (55, 126, 184),
    "u_snp_pipe": (77, 175, 74), "u_window": (152, 78, 163), "u_resp_engine": (255, 127, 0),
    "u_data_buffer": (166, 86, 40), "u_chi_rx": (247, 129, 191), "u_chi_tx": (102, 194, 165),
    "u_cxl_rx": (231, 184, 0), "u_cxl_tx": (141, 160, 203), "u_bias_table": (0, 128, 128),
    "u_csr": (128, 0, 0), "u_axil_if": (0, 0, 128), "top": (180, 180, 180),
}

DRAW_SCRIPT = r'''
import pya
colours = COLOURS
scale = SCALE
lines = open(DUMP).read().splitlines()
_, width, height = lines[0].split()
columns, rows = int(float(width) * scale) + 1, int(float(height) * scale) + 1
image = pya.PixelBuffer(columns, rows)
image.fill(0xffffffff)
order = sorted(lines[1:], key=lambda line: line.split()[0] != "macro")
for line in order:
    unit, x0, y0, x1, y1 = line.split()
    red, green, blue = colours.get(unit, (0, 0, 0))
    colour = 0xff000000 | (red << 16) | (green << 8) | blue
    for column in range(int(float(x0) * scale), max(int(float(x1) * scale), int(float(x0) * scale) + 1)):
        for row in range(int(float(y0) * scale), max(int(float(y1) * scale), int(float(y0) * scale) + 1)):
            if 0 <= column < columns and 0 <= row < rows:
                image.set_pixel(column, rows - 1 - row, colour)
image.write_png(PNG)
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    with tempfile.TemporaryDirectory(dir=root / "build") as scratch:
        dump = pathlib.Path(scratch) / "cells.txt"
        script = pathlib.Path(scratch) / "dump.py"
        script.write_text(f"DATABASE = {str(pathlib.Path(args.database).resolve())!r}\nOUT = {str(dump)!r}\n" + DUMP_SCRIPT)
        subprocess.run(["openroad", "-no_init", "-python", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL)
        draw = pathlib.Path(scratch) / "draw.py"
        draw.write_text(f"COLOURS = {COLOURS!r}\nSCALE = {args.pixels_per_um}\nDUMP = {str(dump)!r}\n"
                        f"PNG = {str(pathlib.Path(args.png).resolve())!r}\n" + DRAW_SCRIPT)
        subprocess.run(["klayout", "-b", "-r", str(draw)], check=True)
    print("unit picture: " + ", ".join(f"{unit} rgb{colour}" for unit, colour in COLOURS.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

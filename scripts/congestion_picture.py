#!/usr/bin/env python3
"""Routing demand of the global route by gcell, drawn as a small PNG from the route guides.

Run with a Python that has the klayout module ($PYTHON_EXE). Each guide box adds one
track of demand to every gcell edge that it crosses along its layer, as the router
counts usage; the picture shows, for each gcell, the highest demand over M2 to M7 as a
share of that layer's tracks after the global-route adjustment. It reads guides, not the router's own usage grid, and a
guide is often wider than its wire, so the picture overstates demand and shows only
where the router is busiest.
"""

import argparse
import re
import sys

import numpy
import pya

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--die-um", nargs=2, type=float, default=[220.968, 329.400])
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    gcell = None
    boxes = []
    with open(args.guides) as stream:
        for line in stream:
            match = box.match(line)
            if not match:
                continue
            x0, y0, x1, y1 = (int(match.group(index)) for index in range(1, 5))
            layer = match.group(5)
            if layer not in PITCH_UM:
                continue
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
            boxes.append((x0, y0, x1, y1, layer))
    if not boxes or not gcell:
        print("congestion picture: no guides read")
        return 1

    columns = int(args.die_um[0] * args.dbu // gcell) + 1
    rows = int(args.die_um[1] * args.dbu // gcell) + 1
    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH_UM}
    for x0, y0, x1, y1, layer in boxes:
        # A wire along the layer uses the gcell edges that it crosses, as the router counts them.
        row0, row1 = y0 // gcell, (y1 - 1) // gcell
        column0, column1 = x0 // gcell, (x1 - 1) // gcell
        if layer in HORIZONTAL:
            demand[layer][row0:row1 + 1, column0:column1] += 1
        else:
            demand[layer][row0:row1, column0:column1 + 1] += 1

    share = numpy.zeros((rows, columns))
    for layer, grid in demand.items():
        tracks = gcell / args.dbu / PITCH_UM[layer] * (1.0 - args.adjustment)
        share = numpy.maximum(share, grid / tracks)
        print(f"congestion picture: {layer} gcells above 80% {int((grid / tracks > 0.8).sum())}, "
              f"above 100% {int((grid / tracks > 1.0).sum())}")

    # Blue for idle through green and yellow to red at full demand, and magenta above it.
    image = pya.PixelBuffer(columns, rows)
    for row in range(rows):
        for column in range(columns):
            value = share[row, column]
            if value > 1.0:
                colour = (255, 0, 255)
            else:
                red = int(255 * min(1.0, 2 * value))
                green = int(255 * min(1.0, 2 * (1 - value)))
                blue = int(255 * max(0.0, 1 - 3 * value))
                colour = (red, green, blue)
            image.set_pixel(column, rows - 1 - row, 0xff000000 | (colour[0] << 16) | (colour[1] << 8) | colour[2])
    image.write_png(args.png)
    print(f"congestion picture: {columns} x {rows} gcells of {gcell / args.dbu:.3f} um, "
          f"highest share {share.max():.2f}, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

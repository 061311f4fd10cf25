#!/usr/bin/env python3
"""Rewrite the routing obstructions of an abstract LEF to cover the whole outline except at the pins."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
UNITS = 1000


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        opener = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if opener:
            layer = opener.group(1)
        pitch = re.match(r"^\s*PITCH\s+([\d.]+)", line)
        if pitch and layer in ROUTING_LAYERS and layer not in pitches:
            pitches[layer] = float(pitch.group(1))
    return pitches


def to_units(value):
    return int(round(float(value) * UNITS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("lef")
    parser.add_argument("--tech", default="build/platform/asap7_tech_7m.lef")
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    width, height = (to_units(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    outline = kdb.Box(0, 0, width, height)

    # PIN SHAPES
    # Each pin is kept clear by two tracks of its layer, so a wire from outside can land on it.
    pitches = layer_pitches(args.tech)
    clear = {layer: kdb.Region() for layer in ROUTING_LAYERS}
    obstruction_start = text.index("\n  OBS\n")
    layer = None
    for line in text[:obstruction_start].splitlines():
        opener = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if opener:
            layer = opener.group(1)
        rect = re.match(r"^\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", line)
        if rect and layer in clear:
            box = kdb.Box(*(to_units(value) for value in rect.groups()))
            clear[layer].insert(box.enlarged(to_units(2 * pitches[layer])))

    # OBSTRUCTIONS
    obstruction_end = text.index("\n  END\n", obstruction_start)
    kept = []
    layer = None
    for line in text[obstruction_start:obstruction_end].splitlines()[2:]:
        opener = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if opener:
            layer = opener.group(1)
        if layer not in ROUTING_LAYERS:
            kept.append(line)
    lines = ["", "  OBS"] + kept
    for layer in ROUTING_LAYERS:
        covered = kdb.Region(outline) - clear[layer]
        lines.append(f"    LAYER {layer} ;")
        for polygon in covered.each_merged():
            for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                box = piece.bbox()
                lines.append(f"     RECT  {box.left / UNITS:g} {box.bottom / UNITS:g} {box.right / UNITS:g} {box.top / UNITS:g} ;")
    Path(args.lef).write_text(text[:obstruction_start] + "\n".join(lines) + text[obstruction_end:])
    print(f"abstract: obstructions on {' '.join(ROUTING_LAYERS)} over {width / UNITS:g} x {height / UNITS:g} um, "
          f"cleared at {sum(clear[layer].count() for layer in ROUTING_LAYERS)} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

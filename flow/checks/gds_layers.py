#!/usr/bin/env python3
"""Hold a GDS to the seven-layer stack: only layers of the cut layer map and of the kit's cells."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def layers_with_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found[(info.layer, info.datatype)] = count
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="anole_cxb")
    parser.add_argument("--map", default="build/platform/asap7_7m.map")
    parser.add_argument("--cells", nargs="+", default=["build/platform/asap7sc7p5t_28_L_220121a.gds",
                                                       "build/platform/asap7sc7p5t_28_SL_220121a.gds"])
    args = parser.parse_args()

    # ALLOWED LAYERS
    allowed = {}
    for line in Path(args.map).read_text().splitlines():
        name, _, number = line.partition(":")
        layer, _, datatype = number.strip().partition("/")
        allowed[(int(layer), int(datatype))] = name.strip()
    for cell_gds in args.cells:
        library = kdb.Layout()
        library.read(cell_gds)
        for index in library.layer_indexes():
            info = library.get_info(index)
            allowed.setdefault((info.layer, info.datatype), "cell layer")

    # LAYOUT
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    faults = []
    if top is None:
        print(f"FAIL gds_layers: no cell {args.top} in {args.gds}")
        return 1
    found = layers_with_shapes(layout, top)
    for key in sorted(found):
        if key not in allowed:
            faults.append(f"{found[key]} shapes on {key[0]}/{key[1]}, which the seven-layer map does not hold")

    # CELLS WITHOUT LAYOUT
    # The SRAM views of the kit have no layout, so their cells stay empty in the merge.
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    for name in empty:
        if not name.startswith("fakeram7_"):
            faults.append(f"cell {name} has no layout")

    for fault in faults:
        print(f"FAIL gds_layers: {fault}")
    if faults:
        return 1
    metals = [allowed[key] for key in sorted(found) if allowed[key].startswith(("M", "V")) and "." not in allowed[key]]
    print(f"PASS gds_layers: {len(found)} layers, metal and via {' '.join(metals)}, empty cells {' '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

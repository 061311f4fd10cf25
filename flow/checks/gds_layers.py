import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


# LAYER NAMES
def map_layers(path):
    """(layer, datatype) to name, from a map of 'NAME : L/D' lines."""
    named = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if match:
            named[(int(match.group(2)), int(match.group(3)))] = match.group(1)
        elif line.strip():
            raise ValueError(f"{path}: unread line '{line.strip()}'")
    return named


def kit_layers(kit):
    """(layer, datatype) to name, from the kit's KLayout layer map and layer table."""
    named = {}
    technology = (Path(kit) / "KLayout/asap7.lyt").read_text()
    for entry in re.findall(r"'([^']+)'", technology):
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
        if match:
            named[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    properties = (Path(kit) / "KLayout/asap7.lyp").read_text()
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", properties):
        named.setdefault((int(layer), int(datatype)), name)
    if not named:
        raise ValueError(f"no layer numbers found under {kit}/KLayout")
    return named


def layers_above(kit, top_layer):
    """Routing and cut layers above the top layer, in the order of the kit's technology LEF."""
    lef = next((Path(kit) / "lef").glob("asap7_tech_*.lef")).read_text()
    order = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+(ROUTING|CUT)\s*;", lef, re.M)
    names = [name for name, _ in order]
    if top_layer not in names:
        raise ValueError(f"{top_layer} is no routing layer of the kit")
    return names[names.index(top_layer) + 1:]


# SHAPES
def count_shapes(layout, top):
    """(layer, datatype) to shapes drawn and cells drawing them, over the top cell and all below it."""
    cells = [top.cell_index()] + list(top.called_cells())
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        holders = []
        for cell_index in cells:
            size = layout.cell(cell_index).shapes(index).size()
            if size:
                shapes += size
                holders.append(layout.cell(cell_index).name)
        if shapes:
            counts[(info.layer, info.datatype)] = (shapes, holders)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--map", default="build/platform/asap7_7m.map")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--top", help="top cell; by default the only one")
    args = parser.parse_args()

    try:
        kept = map_layers(args.map)
        kit = kit_layers(args.kit)
        removed = layers_above(args.kit, args.top_layer)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError, StopIteration) as error:
        print(f"FAIL gds: {error}")
        return 1

    # Every number that the kit gives a removed layer, whatever the datatype.
    removed_numbers = {layer for (layer, _), name in kit.items() if name.split(".")[0] in removed}
    unnumbered = [name for name in removed if not any(entry.split(".")[0] == name for entry in kit.values())]
    print(f"gds: above {args.top_layer} the kit has {', '.join(removed)}, on layers "
          f"{', '.join(str(number) for number in sorted(removed_numbers))}"
          + (f"; {', '.join(unnumbered)} has no GDS number in the kit" if unnumbered else ""))

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL gds: no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"FAIL gds: {len(tops)} top cells in {args.gds}, name one with --top")
            return 1
        top = tops[0]

    counts = count_shapes(layout, top)
    faults = []
    print(f"{'layer':>8} {'name':<10} {'shapes':>9} {'cells':>6}  verdict")
    for key in sorted(counts):
        shapes, holders = counts[key]
        layer, datatype = key
        if layer in removed_numbers:
            name, verdict = kit.get(key, "?"), f"above {args.top_layer}"
        elif key in kept:
            name, verdict = kept[key], "map"
        elif key in kit:
            name, verdict = kit[key], "kit"
        else:
            name, verdict = "-", "unnamed"
        print(f"{layer:>4}/{datatype:<3} {name:<10} {shapes:>9} {len(holders):>6}  {verdict}")
        if verdict not in ("map", "kit"):
            shown = ", ".join(holders[:3]) + (f" and {len(holders) - 3} more" if len(holders) > 3 else "")
            faults.append(f"{layer}/{datatype} ({name}) is {verdict}: {shapes} shapes in {shown}")

    for fault in faults:
        print(f"FAIL gds: {fault}")
    if faults:
        return 1
    print(f"PASS gds: {len(counts)} layers in {top.name} and the {len(list(top.called_cells()))} cells below it, "
          f"none above {args.top_layer} and none unnamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

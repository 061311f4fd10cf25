"""Outline and utilization of a placed database against the floorplan rule.

Run under `openroad -python`.
"""

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flow_settings import number, read_settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    settings = read_settings()
    target = number(settings, "target_utilization")
    aspect = number(settings, "aspect_ratio")
    sized_area = number(settings, "sized_area")
    ceiling = number(settings, "placed_utilization_max")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width, die_height = die.dx() / units, die.dy() / units
    core_area = core.dx() * core.dy() / units ** 2

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units ** 2
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    used = (cell_area + macro_area) / core_area

    faults = []
    ratio = die_height / die_width
    if abs(ratio - aspect) > 0.02 * aspect:
        faults.append(f"die is {die_width:.2f} x {die_height:.2f} um, height over width {ratio:.3f}, planned {aspect}")
    planned_core = sized_area / target
    if abs(core_area - planned_core) > 0.01 * planned_core:
        faults.append(f"core is {core_area:.0f} um2, planned {planned_core:.0f} um2 ({sized_area:.0f} um2 at {target:.0%})")
    if used > ceiling:
        faults.append(f"placed utilization {used:.1%} is over {ceiling:.0%}")

    print(f"utilization: die {die_width:.2f} x {die_height:.2f} um, core {core_area:.0f} um2, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, placed utilization {used:.1%}")
    for fault in faults:
        print(f"FAIL utilization: {fault}")
    if faults:
        return 1
    print("PASS utilization")
    return 0


if __name__ == "__main__":
    sys.exit(main())

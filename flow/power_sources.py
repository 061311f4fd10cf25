"""Bump feed points on the M7 straps, printed as power.sources lines for the sign-off configuration.

Run under `openroad -python` on a database that has its power grid.
"""

import argparse
import sys

import odb

BUMP_PITCH = 50.0


def strap_centres(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    units = block.getDbUnitsPerMicron()
    straps = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            straps.add(((box.xMin() + box.xMax()) / 2 / units, box.yMin() / units, box.yMax() / units))
    return sorted(straps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # VDD and VSS bumps alternate along each strap, half a pitch apart.
    for offset, net in ((BUMP_PITCH / 4, "VDD"), (3 * BUMP_PITCH / 4, "VSS")):
        points = []
        for x, bottom, top in strap_centres(block, net, args.layer):
            y = bottom + offset
            while y < top:
                points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += BUMP_PITCH
        if not points:
            raise SystemExit(f"power_sources: no {args.layer} strap on {net}")
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

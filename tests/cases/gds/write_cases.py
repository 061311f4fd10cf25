import sys
from pathlib import Path

import klayout.db as db


def small_block(extra_layer, extra_datatype):
    """A top cell over one child, with M1, V6 and M7 shapes, and one shape on the extra layer."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("anole_cxb")
    child = layout.create_cell("BUFx2_ASAP7_75t_L")
    child.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 216, 18))
    child.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, 324, 270))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(1000, 1000))))
    top.shapes(layout.layer(65, 0)).insert(db.Box(2000, 2000, 2064, 2064))
    top.shapes(layout.layer(70, 0)).insert(db.Box(1900, 1900, 2500, 2164))
    child.shapes(layout.layer(extra_layer, extra_datatype)).insert(db.Box(0, 0, 224, 224))
    return layout


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # M8 SHAPE
    # The kit draws M8 on 80/0. The shape sits in a cell below the top.
    small_block(80, 0).write(str(out / "m8_shape.gds"))

    # UNNAMED LAYER
    # Neither the seven-layer map nor the kit names 123/0.
    small_block(123, 0).write(str(out / "unnamed_layer.gds"))
    print(f"gds cases written to {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell count, logic cells without buffers and ties, area and Vt mix of a synthesis."""

import argparse
import json
import re
import sys
from pathlib import Path

BUFFERS = re.compile(r"^(BUF|HB|TIEHI|TIELO)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder with synth_stat.json and synth_cells.json")
    parser.add_argument("--lef-dir", default="build/platform/lef")
    args = parser.parse_args()

    folder = Path(args.reports)
    design = json.loads((folder / "synth_stat.json").read_text())["design"]
    selected = json.loads((folder / "synth_cells.json").read_text())["modules"]
    cell_area = sum(module["area"] for module in selected.values())
    cells = dict(design["num_cells_by_type"])
    macros = {name: count for name, count in cells.items() if name.startswith("fakeram")}
    standard = {name: count for name, count in cells.items() if name not in macros}
    total = sum(standard.values())
    logic = sum(count for name, count in standard.items() if not BUFFERS.match(name))
    flops = sum(count for name, count in standard.items() if re.match(r"^(DFF|SDF)", name))
    gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))

    macro_area = 0.0
    for name, count in macros.items():
        lef = (Path(args.lef_dir) / f"{name}.lef").read_text()
        width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef).groups())
        macro_area += count * width * height

    rows = [
        ("standard cells", f"{total}"),
        ("logic cells without buffers and ties", f"{logic}"),
        ("flip-flops", f"{flops}"),
        ("clock gates", f"{gates}"),
        ("SLVT share of standard cells", f"{slvt / total:.1%}" if total else "none"),
        ("standard-cell area (um2)", f"{cell_area:.1f}"),
        ("macros", f"{sum(macros.values())}"),
        ("macro outline area (um2)", f"{macro_area:.1f}"),
        ("cells and macros for the outline (um2)", f"{cell_area + macro_area:.1f}"),
    ]
    for label, value in rows:
        print(f"{label:40s} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

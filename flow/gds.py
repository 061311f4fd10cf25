"""Stream the routed DEF to GDS with the seven-layer map, and merge the kit's cell layouts by reference.

Run as: klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd gds="..." -rd empty_ok=REGEX -rd out=GDS -r flow/gds.py
"""

import re
import sys

import pya

# LEF AND DEF READING
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# Cell and macro LEFs are named by absolute path, because the technology's own
# LEF paths count from the DEF's folder and vias go missing otherwise.
config.lef_files = [config.lef_files[0]] + lefs.split() if config.lef_files else lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells read from the DEF")

# CELL LAYOUTS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

# TOP CELL ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top.name)
stream_top.copy_tree(top)

errors = 0
allowed_empty = re.compile(empty_ok) if empty_ok else None
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed_empty and allowed_empty.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

stream.write(out)
print(f"gds: wrote {out}, {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

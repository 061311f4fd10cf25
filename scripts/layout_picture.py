#!/usr/bin/env python3
"""Small PNG of a placed or routed anole_cxb, drawn by KLayout from a DEF and the LEF views."""
import argparse
import pathlib
import subprocess
import sys
import tempfile

KLAYOUT_SCRIPT = r'''
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = LEFS
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(DEF, options, True)
view.max_hier()
# Only the cells' first metal and the outline are drawn, so the grid does not hide the placement.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source
    if not (name.startswith("M1") or "OUTLINE" in name.upper() or name.startswith("M4.OBS") or "BLOCKAGE" in name.upper()):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(PNG, WIDTH, HEIGHT)
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="OpenROAD database (.odb)")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    platform = root / "build/platform"
    lefs = [str(platform / "asap7_tech_7m.lef")]
    lefs += sorted(str(path) for path in (platform / "lef").glob("*.lef"))

    with tempfile.TemporaryDirectory(dir=root / "build") as scratch:
        def_path = pathlib.Path(scratch) / "layout.def"
        tcl = pathlib.Path(scratch) / "write_def.tcl"
        tcl.write_text(f"read_db {args.database}\nwrite_def {def_path}\n")
        subprocess.run(["openroad", "-no_init", "-exit", str(tcl)], check=True,
                       stdout=subprocess.DEVNULL, timeout=900)
        script = pathlib.Path(scratch) / "picture.py"
        height = int(args.width * 1.5)
        script.write_text(f"LEFS = {lefs!r}\nDEF = {str(def_path)!r}\nPNG = {str(pathlib.Path(args.png).resolve())!r}\n"
                          f"WIDTH = {args.width}\nHEIGHT = {height}\n" + KLAYOUT_SCRIPT)
        subprocess.run(["klayout", "-zz", "-r", str(script)], check=True, timeout=900)
    if not pathlib.Path(args.png).is_file():
        sys.exit("layout_picture: no picture was written")


if __name__ == "__main__":
    main()

"""Layout picture of a placed or routed database.

Run as: $PYTHON_EXE scripts/layout_png.py --def FILE --lef FILE [--lef FILE ...] --out FILE.png
The DEF is written from the database by openroad (write_def).
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the DEF with its LEFs
    options = db.LoadLayoutOptions()
    # KLayout finds relative LEF paths from the DEF's folder, so pass them whole
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("layout_png: the DEF holds no cell")
    print(f"layout_png: {top.name}, {top.bbox().width() * layout.dbu:.1f} x "
          f"{top.bbox().height() * layout.dbu:.1f} um")

    # Draw every layer and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    view.zoom_fit()
    box = top.bbox()
    height = max(1, int(args.width * box.height() / max(1, box.width())))
    view.save_image(args.out, args.width, height)
    print(f"layout_png: wrote {args.out} ({args.width} x {height}), view {index}")


if __name__ == "__main__":
    main()

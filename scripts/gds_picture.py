"""Draw a GDS with KLayout's layer colours from the platform's .lyp.

Usage: python3 scripts/gds_picture.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]

The picture is the whole top cell, every layer of the .lyp as drawn there,
at WIDTH pixels (default 1600). Generated pictures are committed with the
run that made them.
"""
import sys

import klayout.lay as lay

gds, lyp, out = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
box = view.cellview(index).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"gds_picture: {out} {width} x {height} from {gds}")

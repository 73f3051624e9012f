#!/usr/bin/env python3
"""Draws a DEF written by spare_def.py: the spare clusters' markers filled, the blocks outlined."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--out", required=True)
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lefs
options.lefdef_config = config
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)

shown = set()
for node in view.each_layer():
    name = node.source.split()[0].split("@")[0]
    node.visible = name in ("OUTLINE", "PLACEMENT_BLK", "M9.BLK")
    if name == "PLACEMENT_BLK":
        node.fill_color = node.frame_color = 0xd00000
        node.dither_pattern = 0
    elif node.visible:
        node.frame_color = 0x303030
        node.fill_color = 0xe0e0e0
        node.dither_pattern = 1
    if node.visible:
        shown.add(name)
for name in ("PLACEMENT_BLK", "M9.BLK"):
    if name not in shown:
        sys.exit(f"spare_picture: {args.def_file} gives no {name} layer")

view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.bbox()
view.save_image(args.out, args.width, max(100, round(args.width * box.height() / box.width())))
print(f"spare_picture: {args.out}")

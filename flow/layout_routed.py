"""Routed layout picture, drawn with KLayout from the final GDS."""

import os

import klayout.db as db
import klayout.lay as lay

gds_path = os.environ["IMAGE_GDS"]
image_path = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
height = int(os.environ.get("IMAGE_HEIGHT", "1080"))

# Layer: GDS layer and datatype, frame colour, fill colour, dither pattern (0 solid, 1 hollow, 5 sparse)
styles = [
    ("BOUNDARY", 100, 0, 0x404040, 0xFFFFFF, 1),
    ("M4", 40, 0, 0x6AA84F, 0x93C47D, 5),
    ("M5", 50, 0, 0x3D85C6, 0x6FA8DC, 5),
    ("M6", 60, 0, 0xE69138, 0xF6B26B, 5),
    ("M7", 70, 0, 0xA64D79, 0xC27BA0, 5),
    ("M9", 90, 0, 0x666666, 0x999999, 1),
]

# Read the layout and show the upper signal layers and the top supply straps over the outlines
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    raise SystemExit(f"layout image: {gds_path} has no single top cell")
print(f"layout image: read {gds_path}, top cell {top.name}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for name, number, datatype, frame, fill, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image_path, width, height)
print(f"layout image: {image_path}")

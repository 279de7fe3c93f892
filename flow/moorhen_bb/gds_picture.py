# ==========================================================================
# gds_picture.py: PNG of the merged chip GDS without fill
# ==========================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, png_path = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()

# Drawn layers only
# Fill lies on datatype 22 of the same layers and would hide the cells, so
# only the drawing datatypes below are shown: the cells' Activ and Metal1
# give the placed area of both levels a texture, TopMetal2 shows the grid.
styles = {
    (1, 0): (0x40a040, 0),     # Activ
    (8, 0): (0x5070c0, 0),     # Metal1
    (10, 0): (0xc08030, 9),    # Metal2
    (134, 0): (0xd04040, 5),   # TopMetal2
    (126, 0): (0x303030, 0),   # TopMetal1
}
missing = [key for key in styles if layout.find_layer(*key) is None]
if missing:
    sys.exit(f"FAIL: {gds_path} has no layers {missing}")

view = klay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for (layer, datatype), (color, dither) in styles.items():
    props = klay.LayerPropertiesNode()
    props.source_layer_index = layout.find_layer(layer, datatype)
    props.source_cellview = index
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = dither
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.zoom_box(top.dbbox())
view.save_image(png_path, size, size)
print(f"gds_picture: {png_path} from {top.name}, {top.dbbox().width():.0f} x {top.dbbox().height():.0f} um")

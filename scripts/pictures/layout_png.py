import sys

import klayout.lay as lay

# USAGE
# layout_png.py GDS PNG WIDTH [LAYER_PROPERTIES]
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.load_layout(gds, True)
if len(sys.argv) > 4:
    view.load_layer_props(sys.argv[4])
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
view.save_image(png, width, max(1, round(width * box.height() / box.width())))

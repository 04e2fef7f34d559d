# =============================================================================
# layout_picture.py    PNG of a GDS, every layer, whole die
# =============================================================================

import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py GDS PNG")

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1200, 800)
print(f"layout_picture: {sys.argv[2]} 1200 x 800")

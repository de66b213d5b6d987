#!/usr/bin/env python3
"""Layout picture of the block."""

import sys

import klayout.db as db
import klayout.lay as lay

# Draw the upper signal metals M4 to M7 and the cell outlines, each in a colour of its own. At
# this scale M2, M3, the cells' own layers and the supply mesh on M8 and M9 would cover them.
SHOWN = {
    (40, 0): 0x3050ff,
    (50, 0): 0x20c040,
    (60, 0): 0xff4040,
    (70, 0): 0xffd020,
    (235, 0): 0xffffff,
}


def main(gds_file, png_file):
    view = lay.LayoutView()
    view.load_layout(gds_file, False)
    view.clear_layers()
    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        color = SHOWN.get((info.layer, info.datatype))
        if color is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 2
        properties.width = 1
        if info.layer == 235:
            # only the die outline, hollow, not the outline of every cell
            properties.dither_pattern = 1
            properties.upper_hier_level = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 900, 465)
    print(f"picture: wrote {png_file}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: layout_picture.py GDS PNG")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))

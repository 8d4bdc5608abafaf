#!/usr/bin/env python3
# Layout picture from a GDS

import os
import sys

import klayout.lay as lay


def main():
    gds_path, png_path = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
    if not os.path.isfile(gds_path):
        sys.exit(f"gds_picture: {gds_path} is missing")

    # draw every layer of the kit's palette, cells expanded
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # keep the aspect of the die
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(size * box.height() / box.width()))
    view.resize(size, height)
    view.zoom_box(box)
    view.save_image(png_path, size, height)
    print(f"gds_picture: wrote {png_path} ({size} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Layout picture by unit

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939",
           "#8c6d31", "#843c39", "#7b4173", "#3182bd"]


def unit_of(name, depth):
    parts = [part for part in name.replace("\\", "").split(".") if part]
    if len(parts) == 1:
        parts = name.replace("\\", "").split("/")
    return ".".join(parts[:depth]) if len(parts) > depth else "unnamed"


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    depth = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 900

    # read the outlines
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {}
    die = None
    count = 0
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
                continue
            kind, name = fields[0], fields[1]
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            unit = "macro" if kind == "macro" else unit_of(name, depth)
            if unit not in layers:
                layers[unit] = layout.layer(len(layers) + 1, 0, unit)
            top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))
            count += 1
    outline = layout.layer(0, 0, "die")
    top.shapes(outline).insert(db.DBox(*die))
    print(f"layout_picture: {count} instances in {len(layers)} groups")

    # draw one colour a group, macros grey
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for position, (unit, layer) in enumerate(sorted(layers.items())):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        # cells that synthesis renamed lose their unit, so draw them pale
        colour = {"macro": "#808080", "unnamed": "#dddddd"}.get(unit, COLOURS[position % len(COLOURS)])
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.name = unit
        view.insert_layer(view.end_layers(), props)
    frame = lay.LayerPropertiesNode()
    frame.source = f"0/0@{index + 1}"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(5, 5))
    width = size
    height = max(1, int(size * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(png_path, width, height)
    for unit in sorted(layers):
        print(f"  {unit}")
    print(f"layout_picture: wrote {png_path}")


if __name__ == "__main__":
    main()

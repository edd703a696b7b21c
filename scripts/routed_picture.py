#!/usr/bin/env python3
"""Picture of a routed layout from its GDS, drawn with KLayout's layout view.

usage: $PYTHON_EXE scripts/routed_picture.py LAYOUT.gds OUT.png [WIDTH_PX]

Draws met1 to met5 (sky130 GDS layers 68 to 72, drawing datatype 20) and the cell
outlines of the top cell's children, without fill, on a white ground.
"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [  # layer, datatype, colour, name
    (68, 20, 0x3050c0, "met1"),
    (69, 20, 0xd04040, "met2"),
    (70, 20, 0x30a050, "met3"),
    (71, 20, 0xe0a020, "met4"),
    (72, 20, 0x9060c0, "met5"),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: routed_picture.py LAYOUT.gds OUT.png [WIDTH_PX]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"routed_picture: no top cell in {gds}")
    view.clear_layers()
    for number, datatype, colour, name in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"routed_picture: {top.name} {box.width():.0f} x {box.height():.0f} um in {png} ({width} x {height} px)")


if __name__ == "__main__":
    main()

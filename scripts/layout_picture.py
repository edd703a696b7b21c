# Layout picture from instance boxes

import sys

import klayout.db as db
import klayout.lay as lay

# Colors for the units of the design; other cells are grey
UNIT_COLORS = {
    "u_apply": 0x1f77b4, "u_current": 0x17becf, "u_accum": 0x2ca02c, "u_fetch": 0xff7f0e,
    "u_update": 0xd62728, "u_ir": 0x9467bd, "u_regs": 0x8c564b, "u_ring": 0xe377c2,
    "u_seq": 0xbcbd22, "u_ports": 0x7f7f7f,
}
OTHER_COLOR = 0xb0b0b0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py BOXES.txt OUT.png")
    boxes_path, png_path = sys.argv[1], sys.argv[2]

    # Build a layout with one layer for each kind of shape
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("comp_engine")
    names = ["die", "core", "blockage", "macro", "other"] + list(UNIT_COLORS)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    count = 0
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("die", "core"):
                kind, unit, coords = fields[0], fields[0], fields[1:]
            else:
                kind, unit, coords = fields[0], fields[1], fields[2:]
            if len(coords) != 4:
                sys.exit(f"layout_picture: cannot read line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in coords)
            box = db.DBox(x0, y0, x1, y1)
            if kind in ("die", "core", "blockage", "macro"):
                layer = layers[kind]
            else:
                layer = layers.get(unit, layers["other"])
                count += 1
            top.shapes(layer).insert(box)
    if count == 0:
        sys.exit("layout_picture: no standard cells in the boxes file")

    # Draw the layers
    view = lay.LayoutView()
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        index = view.create_layout(True)
        view.cellview(index).layout().assign(layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    styles = {"die": (0x000000, False), "core": (0x404040, False), "blockage": (0xffe9a8, True),
              "macro": (0x5a6e8c, True), "other": (OTHER_COLOR, True)}
    styles.update({unit: (color, True) for unit, color in UNIT_COLORS.items()})
    for name in names:
        properties = lay.LayerProperties()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        color, filled = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 600, 860)
    print(f"layout_picture: drew {count} cells into {png_path}")


if __name__ == "__main__":
    main()

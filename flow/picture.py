"""Placement picture from the outline that write_shapes.tcl dumps, drawn with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order, fill colour and frame colour of each kind of shape
STYLES = [
    ("die", 0x101010, 0x808080),
    ("core", 0x181818, 0x606060),
    ("keepout", 0x402020, 0x804040),
    ("cell", 0x3060a0, 0x3060a0),
    ("flop", 0x40a060, 0x40a060),
    ("macro", 0x806020, 0xe0c060),
    ("pad", 0x707070, 0xc0c0c0),
    ("Metal5", 0x806080, 0x806080),
    ("TopMetal1", 0xc04040, 0xc04040),
    ("TopMetal2", 0xe08020, 0xe08020),
    ("pin", 0xffffff, 0xffffff),
]


def main():
    shapes_file, png_file = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(STYLES)}

    # Read the outline
    print(f"Reading {shapes_file}")
    for line in open(shapes_file):
        kind, *numbers = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(db.Box(*(int(value) for value in numbers)))

    # Draw each kind in its colour, straps and keep-outs half transparent
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.select_cell(view.active_cellview().layout().cell("placement").cell_index(), index)
    for name, fill, frame in STYLES:
        props = lay.LayerPropertiesNode()
        props.source = f"{name} {STYLES.index((name, fill, frame)) + 1}/0"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 1 if name in ("keepout", "Metal5", "TopMetal1", "TopMetal2") else 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1600)
    print(f"Wrote {png_file}")


if __name__ == "__main__":
    main()

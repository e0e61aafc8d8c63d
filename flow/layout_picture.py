"""Picture of a routed level, drawn from its GDS with the kit's layer colours."""
import sys

import klayout.lay as lay


def main():
    gds_file, properties_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
    view = lay.LayoutView()
    print(f"Reading {gds_file}")
    view.load_layout(gds_file, True)
    view.load_layer_props(properties_file)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1600)
    print(f"Wrote {png_file}")


if __name__ == "__main__":
    main()

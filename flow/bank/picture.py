"""Picture of a routed level from its GDS, drawn by KLayout with the kit's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Metals that the picture shows, by GDS layer number, each in a solid colour;
# the die is drawn as an outline
METALS = {20: 0x4060ff, 30: 0xe04040, 40: 0x30a030, 50: 0xa040c0}
DIE = 235


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout .lyp")
    parser.add_argument("--width", type=int, default=240)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    view.max_hier()
    for layer in view.each_layer():
        metal = layer.source_layer in METALS and layer.source_datatype in (0, 251)
        layer.visible = metal or layer.source_layer == DIE
        layer.dither_pattern = 0 if metal else 1
        if metal:
            layer.fill_color = layer.frame_color = METALS[layer.source_layer]
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}, {arguments.width} x {height}")


if __name__ == "__main__":
    main()

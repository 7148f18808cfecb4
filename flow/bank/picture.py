"""Picture of a routed level from its GDS, drawn by KLayout with the kit's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Metals that the picture shows, by GDS layer number, each in a solid colour;
# the die is drawn as an outline, and blocks with no layout in grey
METALS = {20: 0x4060ff, 30: 0xe04040, 40: 0x30a030, 50: 0xa040c0}
DIE = 235
BOUNDARY = db.LayerInfo(100, 0)
BLOCKS = db.LayerInfo(1000, 0)


def mark_blocks(layout, top):
    """Copies the outline of each placed block that has no layout but its boundary to a layer of the top."""
    boundary = layout.find_layer(BOUNDARY)
    blocks = layout.layer(BLOCKS)
    for instance in top.each_inst():
        cell = instance.cell
        drawn = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if cell.is_leaf() and drawn == [boundary]:
            top.shapes(blocks).insert(instance.bbox())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout .lyp")
    parser.add_argument("--width", type=int, default=240)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    cellview = view.active_cellview()
    mark_blocks(cellview.layout(), cellview.cell)
    view.load_layer_props(arguments.layers)
    block_layer = lay.LayerPropertiesNode()
    block_layer.source = f"{BLOCKS.layer}/{BLOCKS.datatype}@1"
    block_layer.fill_color = block_layer.frame_color = 0xc8c8c8
    block_layer.dither_pattern = 0
    view.insert_layer(view.begin_layers(), block_layer)
    view.max_hier()
    for layer in view.each_layer():
        if layer.source_layer == BLOCKS.layer:
            continue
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

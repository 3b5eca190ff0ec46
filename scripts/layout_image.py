#!/usr/bin/env python3
"""Picture of the merged top-level GDS."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        print("usage: layout_image.py GDS SRAM_LEF PNG WIDTH")
        return 1
    gds, sram_lef, png, width = sys.argv[1:5]
    width = int(width)

    # load the merged layout
    view = lay.LayoutView()
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    print(f"layout_image: read {gds}, top cell {layout.top_cell().name}")

    # The kit's SRAM has no layout, so draw its LEF obstruction in the empty cell.
    abstract = db.Layout()
    options = db.LoadLayoutOptions()
    abstract.read(sram_lef, options)
    sram_layer = layout.layer(db.LayerInfo(1000, 0, "SRAM"))
    scale = db.ICplxTrans(abstract.dbu / layout.dbu)
    filled = 0
    for cell in abstract.each_cell():
        target = layout.cell(cell.name)
        if target is None or not target.is_empty():
            continue
        for layer in abstract.layer_indexes():
            target.shapes(sram_layer).insert(cell.begin_shapes_rec(layer), scale)
        filled += 1
    if filled == 0:
        print(f"layout_image: FAIL, no empty cell of the layout matches {sram_lef}")
        return 1
    print(f"layout_image: drew the LEF view of {filled} empty SRAM cell(s)")

    # Draw the cells' active layer and the SRAMs alone. At this scale any metal layer covers
    # the whole die.
    def add_layer(source, colour):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.clear_layers()
    add_layer("11/0@1", 0x4A7FB0)
    add_layer("1000/0@1", 0xE8C060)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"layout_image: wrote {png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : picture of a layout from its GDS
# ============================================================================
# Shows the GDS layers named on the command line, each in its own colour,
# and hides the others, with the top cell's aspect ratio. A layer is given
# as LAYER/DATATYPE=RRGGBB, the first one drawn on top. 'make pictures'
# gives the layers of both levels' pictures.
import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gds_picture.py GDS PNG WIDTH LAYER/DATATYPE=RRGGBB,...")
    gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    if not os.path.isfile(gds):
        sys.exit(f"PICTURE FAIL: missing input {gds}")
    shown = []
    for entry in sys.argv[4].split(","):
        source, colour = entry.split("=")
        shown.append((source, int(colour, 16)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(gds, False)
    layout = view.cellview(index).layout()
    present = {f"{info.layer}/{info.datatype}" for info in (layout.get_info(layer) for layer in layout.layer_indexes())}
    absent = [source for source, _ in shown if source not in present]
    if absent:
        sys.exit(f"PICTURE FAIL: {gds} has no layer {absent[0]}")

    view.clear_layers()
    # The view draws the last layer of its list on top
    for source, colour in reversed(shown):
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image_with_options(out, width, height, 0, 1, 0, box, False)
    print(f"wrote {out}: {width} x {height} px, {os.path.getsize(out) // 1024} kB")


if __name__ == "__main__":
    main()

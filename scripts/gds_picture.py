#!/usr/bin/env python3
# ============================================================================
# gds_picture.py : picture of a layout from its GDS
# ============================================================================
# Shows the GDS layers named on the command line and hides the others, with
# the top cell's aspect ratio. The README's picture of the top is written by
#
#   $PYTHON_EXE scripts/gds_picture.py build/calella_rmc/final.gds \
#     runs/pictures/top.png 800 1,2,7,10,11,12,13,16,17,18,19,20,21,25,30,88,98
#
# which shows the device layers, M1 to M3 and the macros' outlines.
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gds_picture.py GDS PNG WIDTH LAYERS")
    gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    shown = {int(number) for number in sys.argv[4].split(",")}

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer in shown
        view.set_layer_properties(layer, node)
        layer.next()

    box = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(box)
    view.save_image(out, width, int(width * box.height() / box.width()))


if __name__ == "__main__":
    main()

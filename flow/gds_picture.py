"""Usage: $PYTHON_EXE flow/gds_picture.py FINAL.gds OUT.png [LAYERS ...]

Draws the whole GDS at 720 pixels across with the platform's layer colours
(platforms/asap7/KLayout/asap7.lyp under $FLOW_HOME). With LAYERS (GDS layer
numbers), only those layers are shown. The kit's GUI cannot write images on a
headless host; KLayout's Python module can.
"""

import os
import sys

import klayout.lay as lay


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    gds, out = argv[1], argv[2]
    wanted = {int(layer) for layer in argv[3:]}
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
    view.max_hier()
    if wanted:
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            node.visible = node.source_layer in wanted
            iterator.next()
    view.zoom_fit()
    box = view.box()
    height = max(1, round(720 * box.height() / box.width()))
    view.save_image(out, 720, height)
    print(f"gds_picture: {out}, 720 x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

#!/usr/bin/env python3
"""Render a GDS to a PNG with the platform's layer colours (KLayout's Python module).

usage: layout_picture.py LAYOUT.gds OUT.png [WIDTH_PX]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    gds, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
    lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    for path in (gds, lyp):
        if not os.path.isfile(path):
            print(f"layout picture: FAIL, {path} is missing", file=sys.stderr)
            return 1
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"layout picture: {out}, {width} x {height} px, {box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

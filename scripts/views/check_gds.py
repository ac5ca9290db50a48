"""The GDS view read back by KLayout: one top cell, tmn_top, on the outline that the LEF gives."""
import re
import sys

import klayout.db as kdb


def main():
    gds, lef = sys.argv[1], sys.argv[2]
    with open(lef) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
    if not size:
        sys.exit(f"gds: no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tmn_top"]:
        sys.exit(f"gds: top cells {tops}, not tmn_top alone")
    box = layout.cell("tmn_top").dbbox()
    outline = kdb.DBox(0, 0, width, height)
    print(f"gds: tmn_top with {layout.cells()} cells, extent {box}, LEF outline {outline}")
    if box.empty() or any(abs(a - b) > 0.001 for a, b in
                          zip((box.left, box.bottom, box.right, box.top), (0, 0, width, height))):
        sys.exit("gds: the extent of tmn_top is not the LEF outline")


if __name__ == "__main__":
    main()

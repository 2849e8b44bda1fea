#!/usr/bin/env python3
"""Bad copy of a cluster layout for the TopMetal2 check: two wide TopMetal2 straps 3 um apart."""

import argparse
import re
import sys

import klayout.db as kdb

TOPMETAL2 = 134


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="GDS, or DEF to be streamed with --lef and --map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", help="the kit's layer map, for a DEF")
    parser.add_argument("--gds-out", required=True)
    parser.add_argument("--def-out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    if args.layout.endswith(".def"):
        options = kdb.LoadLayoutOptions()
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.map_file = args.map
        options.lefdef_config.read_lef_with_def = False
        layout.read(args.layout, options)
    else:
        layout.read(args.layout)
    top = layout.top_cells()[0]

    # Straps of 10 x 100 um, 3 um apart, in the middle of the outline
    box = top.bbox()
    x = box.center().x
    y = box.center().y
    um = int(round(1 / layout.dbu))
    layer = layout.layer(TOPMETAL2, 0)
    top.shapes(layer).insert(kdb.Box(x, y, x + 10 * um, y + 100 * um))
    top.shapes(layer).insert(kdb.Box(x + 13 * um, y, x + 23 * um, y + 100 * um))
    layout.write(args.gds_out)

    # The DEF gets one special wire moved up to TopMetal2
    with open(args.def_file) as stream:
        text = stream.read()
    moved, count = re.subn(r"(\+ (?:ROUTED|FIXED|COVER) )(Metal5|TopMetal1)\b", r"\1TopMetal2", text, count=1)
    if not count:
        print(f"topmetal2 fault: no special wire on Metal5 or TopMetal1 in {args.def_file}")
        return 1
    with open(args.def_out, "w") as stream:
        stream.write(moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""TopMetal2 in the cluster's final layout: no shape of ours, and the kit's rule TM2.bR."""

import argparse
import re
import sys

import klayout.db as kdb

# GDS layers from the kit's layer map (IHP SG13G2 PDK, libs.tech/klayout/tech/sg13g2.map):
# TopMetal2 is layer 134 (datatype 0 drawn, 2 pins, 4 obstructions, 22 fill, 25 pin text), Metal1 is layer 8.
TOPMETAL2 = 134
METAL1 = 8

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def region_of(layout, top, layer, datatypes=None):
    region = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and (datatypes is None or info.datatype in datatypes):
            region.insert(top.begin_shapes_rec(index))
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    failures = 0

    def figure(name, value, target, ok):
        nonlocal failures
        failures += not ok
        print(f"topmetal2: {name}: {value}, {target}: {'pass' if ok else 'FAIL'}")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"topmetal2: FAIL, cannot read {args.gds}: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"topmetal2: FAIL, {args.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # A layout without Metal1 was not read as one, so an empty TopMetal2 would prove nothing.
    metal1 = region_of(layout, top, METAL1, {0})
    figure(f"Metal1 shapes in {top.name}", metal1.count(), "more than 0", metal1.count() > 0)

    shapes = region_of(layout, top, TOPMETAL2)
    figure("TopMetal2 shapes in the GDS", shapes.count(), "target 0", shapes.count() == 0)

    # TM2.bR
    # The wide parts are what survives shrinking by half the width and growing back. Shielding is off,
    # because each wide part lies on its own line and would hide every neighbour from it.
    dbu = layout.dbu
    drawn = region_of(layout, top, TOPMETAL2, {0}).merged()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = drawn.sized(-half).sized(half)
    pairs = drawn.separation_check(wide, int(round(SPACE_UM / dbu)), False, kdb.Region.Euclidian, None,
                                   int(round(RUN_UM / dbu)) + 1, None, False)
    figure(f"TM2.bR edge pairs closer than 5 um among {drawn.count()} TopMetal2 lines ({wide.count()} wide)",
           pairs.count(), "target 0", pairs.count() == 0)
    for pair in list(pairs.each())[:5]:
        print(f"    at {pair.bbox().transformed(kdb.CplxTrans(dbu))}")

    # DEF
    # Tracks and the clock tree's non-default rule name every layer without drawing on it.
    try:
        with open(args.def_file) as stream:
            lines = stream.readlines()
    except OSError as error:
        print(f"topmetal2: FAIL, cannot read {args.def_file}: {error}")
        return 1
    if not any(line.startswith("DESIGN ") for line in lines):
        print(f"topmetal2: FAIL, {args.def_file} is not a DEF")
        return 1
    named = 0
    in_rules = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            in_rules = True
        elif line.startswith("END NONDEFAULTRULES"):
            in_rules = False
        elif not in_rules and not line.startswith("TRACKS") and re.search(r"\bTop(Metal|Via)2\b", line):
            named += 1
    figure("DEF lines that draw on TopMetal2 or TopVia2", named, "target 0", named == 0)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

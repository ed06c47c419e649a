#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

from layout_files import Layout


def main():
    parser = argparse.ArgumentParser(
        description="Measure how far the block's GDS shapes reach into the notch of the L.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--marker", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that marks areas and is no mask layer")
    parser.add_argument("--max-depth", type=float, required=True, help="um")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    gds = kdb.Layout()
    gds.read(args.gds)
    top = gds.top_cell()
    scale = gds.dbu * layout.units      # GDS units to DEF units

    nx0, ny0, nx1, ny1 = layout.notch
    notch = kdb.Region(kdb.Box(*(int(round(value / scale)) for value in layout.notch)))
    inner = [(name, start, end) for name, start, end in layout.sides if name.startswith("notch")]

    def depth_of(box):
        """Distance from the nearest inner side of the L to the far edge of a box, in DEF units."""
        depths = []
        for _, (ax, ay), (bx, by) in inner:
            if ay == by:
                depths.append(max(abs(box.top * scale - ay), abs(box.bottom * scale - ay)))
            else:
                depths.append(max(abs(box.right * scale - ax), abs(box.left * scale - ax)))
        return min(depths)

    deepest = 0.0
    rows = []
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        if name in args.marker:
            continue
        inside = (kdb.Region(top.begin_shapes_rec(index)) & notch).merged()
        if inside.is_empty() or inside.area() == 0:
            continue
        depth = max(depth_of(polygon.bbox()) for polygon in inside.each()) / layout.units
        rows.append((depth, name, inside.count()))
        deepest = max(deepest, depth)

    for depth, name, count in sorted(rows, reverse=True):
        print(f"notch_gds: layer {name} reaches {depth:.3f} um into the notch ({count} shapes)")
    verdict = "PASS" if deepest <= args.max_depth else "FAIL"
    print(f"notch_gds: {verdict}, deepest {deepest:.3f} um into the notch "
          f"({', '.join(f'{layout.microns(v)}' for v in (nx0, ny0, nx1, ny1))}), limit {args.max_depth:.3f} um")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

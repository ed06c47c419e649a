"""Layer-by-layer comparison of two GDS files of one block: the layers that differ."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="layer properties file of the kit, for the layers' names")
    args = parser.parse_args()

    names = {}
    if args.names:
        text = open(args.names).read()
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
            names[(int(layer), int(datatype))] = name.replace(" ", "_")
        if not names:
            sys.exit(f"gds_layers: no layer names in {args.names}")

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"gds_layers: {path} has no top cell")
        layouts.append(layout)
    before, after = layouts
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    changed = 0
    print("layer datatype name shapes_before shapes_after xor_area_um2")
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        label = names.get((layer, datatype), "-")
        print(f"{layer} {datatype} {label} {regions[0].count()} {regions[1].count()} {area:.6f}")
        if not difference.is_empty():
            changed += 1
    print(f"gds_layers: {changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()

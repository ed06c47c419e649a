#!/usr/bin/env python3
import argparse
import csv

from layout_files import Layout, fail

# Pins on the top's own edges, facing the side of the L that each probed port lies on.
FACING = {"bottom": "S", "top": "N", "left": "W", "right": "E", "notch side": "E", "notch floor": "N"}


def main():
    parser = argparse.ArgumentParser(
        description="Write a test top that places the block and wires a few ports of each side to its own edges.")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--pins", required=True, help="the block's pin order")
    parser.add_argument("--margin", type=float, default=4.608,
                        help="um around the block, a multiple of the M4 to M7 pitches")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    units = layout.units
    margin = int(round(args.margin * units))
    x0, y0, x1, y1 = layout.box
    width = x1 - x0 + 2 * margin
    height = y1 - y0 + 2 * margin

    # PROBED PORTS
    # The first, middle and last signal port along each side.
    sides = {}
    with open(args.pins) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    for row in rows:
        if row["edge"] != "strap":
            sides.setdefault(row["edge"], []).append(row)
    probes = []
    for side, ports in sides.items():
        for index in sorted({0, len(ports) // 2, len(ports) - 1}):
            probes.append(ports[index])
    if not probes:
        fail(f"{args.pins} lists no signal port")

    # TOP
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN probe_top ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
             "COMPONENTS 1 ;", f"    - u_block flow_counter + FIXED ( {margin - x0} {margin - y0} ) N ;",
             "END COMPONENTS", f"PINS {len(probes)} ;"]
    half_width = 12
    half_length = 42
    for row in probes:
        name = row["port"]
        x = int(round(float(row["x_um"]) * units)) + margin - x0
        y = int(round(float(row["y_um"]) * units)) + margin - y0
        facing = FACING[row["edge"]]
        if facing in ("E", "W"):
            layer = "M4"
            place = (width - half_length, y) if facing == "E" else (half_length, y)
            shape = f"( {-half_length} {-half_width} ) ( {half_length} {half_width} )"
        else:
            layer = "M5"
            place = (x, height - half_length) if facing == "N" else (x, half_length)
            shape = f"( {-half_width} {-half_length} ) ( {half_width} {half_length} )"
        direction = "OUTPUT" if row["direction"] == "input" else "INPUT"
        lines.append(f"    - top_{name} + NET net_{name} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {layer} {shape} + FIXED ( {place[0]} {place[1]} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(probes)} ;")
    for row in probes:
        name = row["port"]
        lines.append(f"    - net_{name} ( PIN top_{name} ) ( u_block {name} ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_probe: {len(probes)} ports on {len(sides)} sides: {' '.join(row['port'] for row in probes)}")


if __name__ == "__main__":
    main()

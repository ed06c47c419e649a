#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
)


def read_straps(def_path, layer, nets):
    units = None
    straps = {net: [] for net in nets}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = NET_START.match(line)
                if start:
                    net = start.group(1)
                stripe = STRIPE.search(line)
                if stripe and net in straps and stripe.group(1) == layer:
                    x0, y0, x1, y1 = stripe.group(3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        sys.exit(f"ir_sources: {net} has a {layer} strap that is not vertical")
                    straps[net].append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    if units is None:
        sys.exit(f"ir_sources: {def_path} has no UNITS line")
    for net, found in straps.items():
        if not found:
            sys.exit(f"ir_sources: {net} has no {layer} straps in {def_path}")
    return units, straps


def main():
    parser = argparse.ArgumentParser(
        description="Print the supply sources where the top's M8 straps cross the block's M7 straps.")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=20.0, help="M8 strap pitch of each net, um")
    parser.add_argument("--offset", type=float, default=5.0, help="y of the first VDD strap, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    args = parser.parse_args()

    # VSS straps lie halfway between the VDD straps.
    nets = {"VDD": args.offset, "VSS": args.offset + args.pitch / 2}
    units, straps = read_straps(args.def_file, args.layer, nets)

    print("[power]")
    for net, first in nets.items():
        points = []
        y = first
        while y <= args.height:
            for x, bottom, top in sorted(straps[net]):
                if bottom <= y * units <= top:
                    points.append(f'["{args.layer}", {x / units:.3f}, {y:.3f}]')
            y += args.pitch
        if not points:
            sys.exit(f"ir_sources: no {net} strap meets an M8 strap")
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()

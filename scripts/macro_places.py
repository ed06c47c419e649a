#!/usr/bin/env python3
"""Holds a layout's macros to the origins and orientations of a reference layout's."""
import argparse
import re
import sys

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, cell):
    found = {}
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and f" {cell} " in line:
                match = PLACEMENT.match(line)
                if not match or match.group(2) != cell:
                    sys.exit(f"macro_places: {path}: unparsed component line: {line.strip()}")
                name, _, x, y, orientation = match.groups()
                found[name] = (int(x), int(y), orientation)
    if units is None:
        sys.exit(f"macro_places: {path}: no UNITS DISTANCE MICRONS")
    return units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    reference_units, reference = macros(args.reference, args.macro)
    layout_units, layout = macros(args.layout, args.macro)
    failed = []
    for name, found in (("reference", reference), ("layout", layout)):
        if len(found) != args.count:
            failed.append(f"{name} has {len(found)} {args.macro} macros, not {args.count}")
    for name in sorted(set(reference) | set(layout)):
        if name not in layout or name not in reference:
            failed.append(f"{name}: only in the {'reference' if name in reference else 'layout'}")
            continue
        (rx, ry, ro), (lx, ly, lo) = reference[name], layout[name]
        rx_um, ry_um = rx / reference_units, ry / reference_units
        lx_um, ly_um = lx / layout_units, ly / layout_units
        line = f"{name}: ({lx_um:.3f}, {ly_um:.3f}) {lo} against ({rx_um:.3f}, {ry_um:.3f}) {ro}"
        if (lx_um, ly_um, lo) != (rx_um, ry_um, ro):
            failed.append(line)
        else:
            print(f"equal {line}")
    for line in failed:
        print(f"DIFFERS {line}")
    if failed:
        print(f"macro places: FAIL, {len(failed)} differences against {args.reference}")
        sys.exit(1)
    print(f"macro places: PASS, {len(layout)} macros at the reference's origins and orientations")


if __name__ == "__main__":
    main()

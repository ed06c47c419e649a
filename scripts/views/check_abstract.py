#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

from layout_files import Abstract, Layout

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def region_of(kind, points):
    if kind == "RECT":
        (x0, y0), (x1, y1) = points
        return kdb.Region(kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in points]))


def box_region(box):
    return kdb.Region(kdb.Box(*box))


def main():
    parser = argparse.ArgumentParser(
        description="Check an abstract LEF against the routed DEF: the outline, the notch and the pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    abstract = Abstract(args.lef, layout.units)
    um = layout.microns
    faults = []

    # SIZE
    x0, y0, x1, y1 = layout.box
    if abstract.size != (x1 - x0, y1 - y0):
        faults.append(f"SIZE {abstract.size} is not the die {x1 - x0} x {y1 - y0}")

    # OUTLINE
    outline = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in layout.outline]))
    notch = box_region(layout.notch)
    overlap = kdb.Region()
    layers = []
    for layer, kind, points in abstract.obstructions:
        shape = region_of(kind, points)
        if layer not in layers:
            layers.append(layer)
        if layer == "OVERLAP":
            overlap += shape
        # Shapes that only touch the notch along its sides leave it free.
        inside = shape & notch
        if not inside.is_empty() and inside.area() > 0:
            faults.append(f"OBS on {layer} reaches into the notch: {inside.bbox()} ({inside.area()} dbu2)")
    if overlap.is_empty():
        faults.append("no OVERLAP obstruction")
    elif not (overlap ^ outline).is_empty():
        faults.append(f"the OVERLAP shape is not the L: it differs by {(overlap ^ outline).area()} dbu2")
    if layers and layers[-1] != "OVERLAP":
        faults.append(f"OVERLAP is not the last layer of OBS (last is {layers[-1]})")

    # COVER
    # Each metal is obstructed over the whole L, except for windows that lead a pin out.
    # A window reaches 72 nm beside its pin, well inside the 0.2 um allowed here.
    covered = {layer: kdb.Region() for layer in METALS}
    for layer, kind, points in abstract.obstructions:
        if layer in covered:
            covered[layer] += region_of(kind, points)
    for layer in METALS:
        free = (outline - covered[layer]).merged()
        pins_here = kdb.Region()
        for pin in layout.pins.values():
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer:
                    pins_here += box_region(shape).sized(int(round(0.2 * layout.units)))
        stray = free - pins_here
        if covered[layer].is_empty():
            faults.append(f"no OBS on {layer}")
        elif not stray.is_empty():
            faults.append(f"{layer} is left free away from any pin: {stray.bbox()}")

    # PINS
    for name, pin in layout.pins.items():
        found = abstract.pins.get(name)
        if found is None:
            faults.append(f"pin {name} of the DEF is not in the LEF")
            continue
        if sorted(found["shapes"]) != sorted(pin["shapes"]):
            faults.append(f"pin {name}: shapes {sorted(found['shapes'])[:2]} differ from the DEF's "
                          f"{sorted(pin['shapes'])[:2]}")
        if (found["direction"], found["use"]) != (pin["direction"], pin["use"]):
            faults.append(f"pin {name}: {found['direction']} {found['use']} in the LEF, "
                          f"{pin['direction']} {pin['use']} in the DEF")
        for layer, shape in pin["shapes"]:
            if not (box_region(shape) & notch).is_empty() and (box_region(shape) & notch).area() > 0:
                faults.append(f"pin {name} lies in the notch")
            if pin["use"] in ("POWER", "GROUND"):
                if layer != "M7":
                    faults.append(f"supply pin {name} has a shape on {layer}, not on the M7 straps")
                continue
            distance, side, (ax, ay), (bx, by) = layout.side_of(shape)
            sx0, sy0, sx1, sy1 = shape
            path = (sx0, min(sy1, ay), sx1, max(sy0, ay)) if ay == by else (min(sx1, ax), sy0, max(sx0, ax), sy1)
            blocked = covered.get(layer, kdb.Region()) & box_region(path)
            blocked -= box_region(shape)
            if not blocked.is_empty() and blocked.area() > 0:
                faults.append(f"pin {name} on {layer} is cut off from the {side} by OBS {blocked.bbox()}")
    for name in abstract.pins:
        if name not in layout.pins:
            faults.append(f"pin {name} of the LEF is not in the DEF")

    print(f"abstract {abstract.macro}: {um(abstract.size[0])} x {um(abstract.size[1])} um, "
          f"notch {', '.join(um(v) for v in layout.notch)}, {len(abstract.pins)} pins, "
          f"OBS on {' '.join(layers)}")
    for fault in faults:
        print(f"check_abstract: {fault}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} faults in {args.lef}")
        sys.exit(1)
    print(f"check_abstract: PASS, no OBS in the notch, every metal covered on the L, {len(layout.pins)} pins as in the DEF")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse

from layout_files import Layout, fail

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def subtract(boxes, cut):
    """Boxes less one box, as boxes that do not overlap."""
    cx0, cy0, cx1, cy1 = cut
    kept = []
    for x0, y0, x1, y1 in boxes:
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            kept.append((x0, y0, x1, y1))
            continue
        if y0 < cy0:
            kept.append((x0, y0, x1, cy0))
        if cy1 < y1:
            kept.append((x0, cy1, x1, y1))
        middle_y0, middle_y1 = max(y0, cy0), min(y1, cy1)
        if x0 < cx0:
            kept.append((x0, middle_y0, cx0, middle_y1))
        if cx1 < x1:
            kept.append((cx1, middle_y0, x1, middle_y1))
    return kept


def access_window(layout, shape, clearance):
    """The way from a pin that stops short of the outline out to the side of the L."""
    distance, _, (ax, ay), (bx, by) = layout.side_of(shape)
    if distance == 0:
        return None
    x0, y0, x1, y1 = shape
    if ay == by:
        return (x0 - clearance, min(y1, ay), x1 + clearance, max(y0, ay))
    return (min(x1, ax), y0 - clearance, max(x0, ax), y1 + clearance)


def main():
    parser = argparse.ArgumentParser(
        description="Redraw the obstructions of an abstract LEF on the L outline of the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--raw", required=True, help="abstract with the pins to keep")
    parser.add_argument("--generator", required=True, help="note for the first line")
    parser.add_argument("--clearance", type=float, default=0.072,
                        help="um kept free beside a pin on its way to the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    units = layout.units
    clearance = int(round(args.clearance * units))

    with open(args.raw) as handle:
        lines = handle.read().splitlines()
    try:
        obs_at = lines.index("  OBS")
    except ValueError:
        fail(f"{args.raw} has no OBS block")
    head = [line for line in lines[:obs_at] if not line.startswith("#")]
    if not any(line.strip().startswith("SIZE") for line in head):
        fail(f"{args.raw} has no SIZE")

    # OUTLINE
    outline = subtract([layout.box], layout.notch)

    # PIN ACCESS
    # The match pins stop 72 nm short of the notch side. Each gets a window on its layer out
    # to that side, 72 nm wider on either hand, or the router finds no access point on it.
    windows = {layer: [] for layer in OBSTRUCTED}
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, shape in pin["shapes"]:
            window = access_window(layout, shape, clearance)
            if window and layer in windows:
                windows[layer].append(window)

    out = [f"# {args.generator}"] + head
    out.append("  OBS")
    for layer in OBSTRUCTED:
        boxes = outline
        for window in windows[layer]:
            boxes = subtract(boxes, window)
        out.append(f"    LAYER {layer} ;")
        for bx0, by0, bx1, by1 in sorted(boxes):
            out.append("      RECT " + " ".join(layout.microns(v) for v in (bx0, by0, bx1, by1)) + " ;")

    # The overlap layer comes last: a reader whose technology lacks it drops the rest of
    # the block, and would otherwise lose the metal obstructions too.
    points = " ".join(f"{layout.microns(x)} {layout.microns(y)}" for x, y in layout.outline)
    out.append("    LAYER OVERLAP ;")
    out.append(f"      POLYGON {points} ;")
    out.append("  END")
    out.append(f"END {macro_name(head)}")
    out.append("END LIBRARY")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


def macro_name(head):
    for line in head:
        words = line.split()
        if words[:1] == ["MACRO"]:
            return words[1]
    fail("the abstract names no macro")


if __name__ == "__main__":
    main()

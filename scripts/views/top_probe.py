#!/usr/bin/env python3
import argparse
import csv
import re

from layout_files import Layout, fail, lef_tokens

# DEF names and the axes that each orientation mirrors
ORIENTATIONS = {"R0": ("N", False, False), "MX": ("FS", False, True),
                "MY": ("FN", True, False), "R180": ("S", True, True)}

# Outward direction of each side of the L in the block's own frame
NORMALS = {"bottom": (0, -1), "top": (0, 1), "left": (-1, 0), "right": (1, 0),
           "notch side": (1, 0), "notch floor": (0, 1)}
COMPASS = {(0, -1): "S", (0, 1): "N", (-1, 0): "W", (1, 0): "E"}

TRACK = re.compile(r"^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")


def read_tracks(path, units):
    """Offset and pitch of the first track pattern of each layer, per axis, in dbu."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = TRACK.match(line.strip())
            if match and match.group(1) not in tracks:
                numbers = [int(round(float(value) * units)) for value in match.groups()[1:]]
                tracks[match.group(1)] = {"x": (numbers[0], numbers[1]), "y": (numbers[2], numbers[3])}
    return tracks


def cell_size(path, name, units):
    tokens = list(lef_tokens(path))
    inside = False
    for index, word in enumerate(tokens):
        if word == "MACRO":
            inside = tokens[index + 1] == name
        elif inside and word == "SIZE":
            return int(round(float(tokens[index + 1]) * units)), int(round(float(tokens[index + 3]) * units))
    fail(f"{path} has no SIZE for {name}")


def across(shape):
    """The axis across a pin, along which a track must hit its centre."""
    x0, y0, x1, y1 = shape
    return ("y", (y0 + y1) // 2) if x1 - x0 > y1 - y0 else ("x", (x0 + x1) // 2)


class Placement:
    """The block in one orientation: its origin and mirrors, in top dbu."""

    def __init__(self, layout, orientation, origin):
        self.layout = layout
        self.orientation = orientation
        self.def_orient, self.flip_x, self.flip_y = ORIENTATIONS[orientation]
        self.origin = origin

    def point(self, x, y):
        return self.along("x", x), self.along("y", y)

    def along(self, axis, value):
        """One coordinate of the block's frame, placed."""
        if axis == "x":
            value -= self.layout.box[0]
            return self.origin[0] - value if self.flip_x else self.origin[0] + value
        value -= self.layout.box[1]
        return self.origin[1] - value if self.flip_y else self.origin[1] + value

    def box(self, box):
        ax, ay = self.point(box[0], box[1])
        cx, cy = self.point(box[2], box[3])
        return (min(ax, cx), min(ay, cy), max(ax, cx), max(ay, cy))

    def location(self):
        """The DEF location, the lower left corner of the placed box."""
        return self.box(self.layout.box)[:2]

    def facing(self, side):
        dx, dy = NORMALS[side]
        return COMPASS[(-dx if self.flip_x else dx, -dy if self.flip_y else dy)]


def main():
    parser = argparse.ArgumentParser(
        description="Write a test top that places the block in one orientation, wires ports of each pinned "
                    "side to its own edges and puts a cell in the notch.")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--pins", required=True, help="the block's pin order")
    parser.add_argument("--tracks", required=True, help="the platform's track script")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R", help="the cell put in the notch")
    parser.add_argument("--orientation", required=True, choices=sorted(ORIENTATIONS))
    parser.add_argument("--margin", type=float, default=4.608, help="um around the block")
    parser.add_argument("--grid", type=float, default=0.192,
                        help="um, the grid of the block's origin, the common multiple of the M4 to M7 pitches")
    parser.add_argument("--cell-at", type=float, nargs=2, metavar=("X", "Y"), default=(2.0, 4.0),
                        help="um from the inner corner of the notch to the cell, in the block's own frame")
    parser.add_argument("--no-track-search", action="store_true",
                        help="keep the block's origin on the grid even where that puts pins off the tracks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    units = layout.units
    um = layout.microns
    tracks = read_tracks(args.tracks, units)
    margin = int(round(args.margin * units))
    grid = int(round(args.grid * units))
    bx0, by0, bx1, by1 = layout.box
    width, height = bx1 - bx0, by1 - by0

    # PROBED PORTS
    # The first, middle and last signal port along each side, and one more port of the notch
    # side that the notch cell drives.
    sides = {}
    with open(args.pins) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for row in rows:
        if row["edge"] != "strap":
            sides.setdefault(row["edge"], []).append(row["port"])
    probes = []
    for side, ports in sides.items():
        for index in sorted({0, len(ports) // 2, len(ports) - 1}):
            probes.append((side, ports[index]))
    if not probes:
        fail(f"{args.pins} lists no signal port")
    notch_ports = [port for port in sides.get("notch side", []) if ("notch side", port) not in probes]
    if not notch_ports:
        fail(f"{args.pins} has no spare port on the notch side for the notch cell")
    driven = notch_ports[len(notch_ports) // 4]
    for side, port in probes + [("notch side", driven)]:
        pin = layout.pins.get(port)
        if pin is None or len(pin["shapes"]) != 1:
            fail(f"port {port} of the pin order has no single shape in {args.def_file}")
        if layout.side_of(pin["shapes"][0][1])[1] != side:
            fail(f"port {port} is not on the {side} in {args.def_file}")

    # BLOCK ORIGIN
    # The origin sits on the grid. A mirrored axis turns a pin at track offset t to -t, so
    # there the origin is moved along that axis until every probed pin is on a track again.
    start = {"x": margin + (width if ORIENTATIONS[args.orientation][1] else 0),
             "y": margin + (height if ORIENTATIONS[args.orientation][2] else 0)}
    start = {axis: -(-value // grid) * grid for axis, value in start.items()}
    wanted = []
    for _, port in probes + [("notch side", driven)]:
        layer, shape = layout.pins[port]["shapes"][0]
        if layer not in tracks:
            fail(f"{args.tracks} has no tracks on {layer}, the layer of {port}")
        axis, centre = across(shape)
        wanted.append((port, layer, axis, centre))
    shift = {}
    for axis in ("x", "y"):
        steps = [0] if args.no_track_search else range(grid)
        for step in steps:
            trial = Placement(layout, args.orientation, (start["x"] + step, start["y"] + step))
            if all((trial.along(axis, centre) - tracks[layer][axis][0]) % tracks[layer][axis][1] == 0
                   for _, layer, pin_axis, centre in wanted if pin_axis == axis):
                shift[axis] = step
                break
        else:
            if not args.no_track_search:
                fail(f"{args.orientation}: no origin within one grid step puts every probed pin on a track")
            shift[axis] = 0
    placed = Placement(layout, args.orientation, (start["x"] + shift["x"], start["y"] + shift["y"]))
    location = placed.location()
    top_width = -(-(location[0] + width + margin) // grid) * grid
    top_height = -(-(location[1] + height + margin) // grid) * grid
    off_track = [port for port, layer, axis, centre in wanted
                 if (placed.along(axis, centre) - tracks[layer][axis][0]) % tracks[layer][axis][1]]

    # NOTCH CELL
    # The cell keeps its own orientation. Its corner is put on the kit's row and site grid,
    # moving away from the L.
    cell_width, cell_height = cell_size(args.cell_lef, args.cell, units)
    nx0, ny0, nx1, ny1 = layout.notch
    inner_x = nx0 if nx1 == bx1 else nx1
    inner_y = ny0 if ny1 == by1 else ny1
    into_x = 1 if inner_x == nx0 else -1
    into_y = 1 if inner_y == ny0 else -1
    near = (inner_x + into_x * int(round(args.cell_at[0] * units)),
            inner_y + into_y * int(round(args.cell_at[1] * units)))
    far = (near[0] + into_x * cell_width, near[1] + into_y * cell_height)
    cell_x, cell_y = placed.box((min(near[0], far[0]), min(near[1], far[1]),
                                 max(near[0], far[0]), max(near[1], far[1])))[:2]
    site_x, site_y = int(round(0.054 * units)), int(round(0.270 * units))
    cell_x = -(-cell_x // site_x) * site_x if placed.facing("notch side") == "E" else cell_x // site_x * site_x
    cell_y = -(-cell_y // site_y) * site_y if placed.facing("notch floor") == "N" else cell_y // site_y * site_y
    cell_box = (cell_x, cell_y, cell_x + cell_width, cell_y + cell_height)

    # TOP PINS
    # Each probed port gets a pin on the edge of the top that its side faces, on the same track.
    half_width = int(round(0.012 * units))
    half_length = int(round(0.042 * units))
    pins = []
    for side, port in probes:
        layer, shape = layout.pins[port]["shapes"][0]
        x, y = placed.point((shape[0] + shape[2]) // 2, (shape[1] + shape[3]) // 2)
        pins.append((f"top_{port}", f"net_{port}", layout.pins[port]["direction"], layer,
                     placed.facing(side), x, y))
    # The cell's input comes from the edge that the notch faces, on a track of its own.
    facing = placed.facing("notch side")
    layer, axis = ("M4", "y") if facing in ("E", "W") else ("M5", "x")
    offset, pitch = tracks[layer][axis]
    taken = {pin[6] if axis == "y" else pin[5] for pin in pins if pin[4] == facing}
    centre = (cell_box[1] + cell_box[3]) // 2 if axis == "y" else (cell_box[0] + cell_box[2]) // 2
    along = (centre - offset) // pitch * pitch + offset
    while along in taken:
        along += pitch
    x, y = (0, along) if axis == "y" else (along, 0)
    pins.append(("top_notch_in", "net_notch_in", "INPUT", layer, facing, x, y))

    # TOP
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN probe_top_{args.orientation} ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {top_width} {top_height} ) ;",
             "COMPONENTS 2 ;",
             f"    - u_block flow_counter + FIXED ( {location[0]} {location[1]} ) {placed.def_orient} ;",
             f"    - u_notch {args.cell} + FIXED ( {cell_x} {cell_y} ) N ;",
             "END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, net, direction, layer, edge, x, y in pins:
        if edge in ("E", "W"):
            place = (top_width - half_length, y) if edge == "E" else (half_length, y)
            shape = f"( {-half_length} {-half_width} ) ( {half_length} {half_width} )"
        else:
            place = (x, top_height - half_length) if edge == "N" else (x, half_length)
            shape = f"( {-half_width} {-half_length} ) ( {half_width} {half_length} )"
        lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {layer} {shape} + FIXED ( {place[0]} {place[1]} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(pins) + 1} ;")
    for _, port in probes:
        lines.append(f"    - net_{port} ( PIN top_{port} ) ( u_block {port} ) + USE SIGNAL ;")
    lines.append("    - net_notch_in ( PIN top_notch_in ) ( u_notch A ) + USE SIGNAL ;")
    lines.append(f"    - net_{driven} ( u_notch Y ) ( u_block {driven} ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"top_probe: {args.orientation} ({placed.def_orient}) block origin {um(placed.origin[0])} "
          f"{um(placed.origin[1])} um, moved {um(shift['x'])} {um(shift['y'])} um off the grid, "
          f"top {um(top_width)} x {um(top_height)} um")
    for side in sides:
        print(f"top_probe: {args.orientation} {side} faces {placed.facing(side)}: "
              f"{' '.join(port for probe_side, port in probes if probe_side == side)}")
    print(f"top_probe: {args.orientation} {args.cell} at {um(cell_x)} {um(cell_y)} um, "
          f"drives {driven}")
    if off_track:
        print(f"top_probe: {args.orientation} off the top's tracks: {' '.join(off_track)}")


if __name__ == "__main__":
    main()

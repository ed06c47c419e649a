#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import def_statements, fail, points_of


# LEF
def lef_lines(path):
    """Words of each line of a LEF file, without comments or quoted strings."""
    quoted = False
    with open(path) as handle:
        for line in handle:
            if quoted or line.count('"') % 2:
                quoted = quoted != bool(line.count('"') % 2)
                continue
            words = re.sub(r'"[^"]*"', " ", line.split("#", 1)[0]).replace(";", " ; ").split()
            if words:
                yield words


class Technology:
    """Routing layers with their widths, and the fixed vias, in dbu."""

    def __init__(self, path, units):
        self.widths = {}
        self.vias = {}
        layer = via = None
        for words in lef_lines(path):
            head = words[0]
            if head == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0::2] == ["WIDTH", ";"] and layer and layer not in self.widths:
                self.widths[layer] = int(round(float(words[1]) * units))
            elif head == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = []
                layer = None
            elif head == "LAYER" and via:
                layer = words[1]
            elif head == "RECT" and via and layer:
                numbers = [int(round(float(value) * units)) for value in words[1:5]]
                self.vias[via].append((layer, tuple(numbers)))
            elif head == "END" and len(words) == 2 and words[1] in (layer, via):
                if words[1] == via:
                    via = None
                layer = None


def macro_pins(path, name, units):
    """Size, origin and pin shapes of one macro of a LEF file."""
    inside = False
    size = origin = None
    pins = {}
    pin = layer = None
    for words in lef_lines(path):
        head = words[0]
        if head == "MACRO":
            inside = words[1] == name
        elif not inside:
            continue
        elif words == ["END", name]:
            break
        elif head == "SIZE":
            size = (int(round(float(words[1]) * units)), int(round(float(words[3]) * units)))
        elif head == "ORIGIN":
            origin = (int(round(float(words[1]) * units)), int(round(float(words[2]) * units)))
        elif head == "PIN":
            pin = words[1]
            pins[pin] = []
        elif head == "OBS":
            pin = None
        elif words == ["END", pin]:
            pin = None
        elif head == "LAYER" and pin:
            layer = words[1]
        elif head == "RECT" and pin:
            numbers = [float(value) for value in words[1:] if value not in ("MASK", ";")]
            if words[1] == "MASK":
                numbers = numbers[1:]
            x0, y0, x1, y1 = (int(round(value * units)) for value in numbers[:4])
            pins[pin].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if size is None:
        fail(f"{path} has no macro {name} with a SIZE")
    if origin not in (None, (0, 0)):
        fail(f"macro {name} has ORIGIN {origin}; only 0 0 is read")
    return size, pins


def orient_box(box, size, location, orient):
    """A box of a master's frame, placed as DEF places it."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not read")
    return (x0 + location[0], y0 + location[1], x1 + location[0], y1 + location[1])


# DEF
def read_top(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    if units is None:
        fail(f"{path} has no UNITS line")
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words and words[0] == "-":
            for index, word in enumerate(words):
                if word in ("FIXED", "PLACED", "COVER"):
                    (x, y), = points_of(words[index + 1:index + 5])
                    components[words[1]] = (words[2], (x, y), words[index + 5])
    pins = {}
    for words in def_statements(path, "PINS"):
        if not words or words[0] != "-":
            continue
        shapes = []
        port = []
        for index, word in enumerate(words):
            if word == "LAYER":
                port.append((words[index + 1], points_of(words[index + 2:index + 10])[:2]))
            elif word in ("FIXED", "PLACED", "COVER"):
                (x, y), = points_of(words[index + 1:index + 5])
                if words[index + 5] != "N":
                    fail(f"top pin {words[1]} is placed {words[index + 5]}; only N is read")
                for layer, ((ax, ay), (bx, by)) in port:
                    shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
                port = []
        pins[words[1]] = shapes
    vias = {}
    with open(path) as handle:
        has_vias = any(line.startswith("VIAS ") for line in handle)
    for words in def_statements(path, "VIAS") if has_vias else []:
        if words and words[0] == "-":
            if "VIARULE" in words:
                fail(f"{path}: generated via {words[1]} is not read")
            shapes = []
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON"):
                    points = points_of(words[index + 2:index + 10])
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    shapes.append((words[index + 1], (min(xs), min(ys), max(xs), max(ys))))
            vias[words[1]] = shapes
    nets = {}
    for words in def_statements(path, "NETS"):
        if words and words[0] == "-":
            nets[words[1]] = words[2:]
    return units, components, pins, vias, nets


def net_parts(words):
    """Terminals and routing statements of a net."""
    terminals = []
    index = 0
    while index < len(words) and words[index] == "(":
        terminals.append((words[index + 1], words[index + 2]))
        index += 4
    routes = []
    kind = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            kind = words[index + 1] if words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") else None
            if kind:
                routes.append([])
            index += 2
            continue
        if word == "NEW" and kind:
            routes.append([])
        elif kind:
            routes[-1].append(word)
        index += 1
    return terminals, routes


def route_shapes(words, technology, vias):
    """Shapes of one routing statement, with its wire length and via count."""
    layer = words[0]
    width = technology.widths.get(layer)
    if width is None:
        fail(f"layer {layer} has no width in the technology LEF")
    half = width // 2
    shapes = []
    length = 0
    via_count = 0
    last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else half
            if last is not None:
                x0, y0, x1, y1 = min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)
                if x0 != x1 and y0 != y1:
                    fail(f"diagonal wire on {layer} from {last} to {(x, y)}")
                if x0 == x1:
                    shapes.append((layer, (x0 - half, y0 - extension, x1 + half, y1 + extension), "wire"))
                else:
                    shapes.append((layer, (x0 - extension, y0 - half, x1 + extension, y1 + half), "wire"))
                length += (x1 - x0) + (y1 - y0)
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), "patch"))
            index += 7
        elif word == "VIRTUAL":
            close = words.index(")", index)
            last = (int(words[index + 2]), int(words[index + 3]))
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            via = vias.get(word, technology.vias.get(word))
            if via is None:
                fail(f"via {word} is defined neither in the DEF nor in the technology LEF")
            shapes.append(("via", [(via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2],
                                                 last[1] + box[3])) for via_layer, box in via], word))
            via_count += 1
            index += 1
    return shapes, length, via_count


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def components_of(nodes):
    """Groups of nodes that share metal; a node is a list of (layer, box)."""
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(layer_a == layer_b and touch(box_a, box_b)
                   for layer_a, box_a in nodes[first] for layer_b, box_b in nodes[second]):
                parent[root(first)] = root(second)
    return [root(item) for item in range(len(nodes))]


def main():
    parser = argparse.ArgumentParser(
        description="Check that the routed wires of a test top join every terminal of each net.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the block or of a cell")
    parser.add_argument("--label", required=True, help="name of the top in the summary")
    args = parser.parse_args()

    units, components, top_pins, vias, nets = read_top(args.def_file)
    technology = Technology(args.tech_lef, units)
    masters = {}
    for name, (master, _, _) in components.items():
        if master not in masters:
            for path in args.lef:
                with open(path) as handle:
                    if re.search(rf"^MACRO {re.escape(master)}\s*$", handle.read(), re.M):
                        masters[master] = macro_pins(path, master, units)
                        break
            else:
                fail(f"no LEF given has the macro {master}")
    if not nets:
        fail(f"{args.def_file} has no nets")

    # CONNECTIVITY
    faults = []
    terminal_count = 0
    total_length = 0
    total_vias = 0
    for net, words in sorted(nets.items()):
        terminals, routes = net_parts(words)
        nodes = []
        labels = []
        for instance, pin in terminals:
            if instance == "PIN":
                shapes = top_pins.get(pin)
                label = f"PIN {pin}"
            else:
                master, location, orient = components[instance]
                size, pins = masters[master]
                shapes = [(layer, orient_box(box, size, location, orient)) for layer, box in pins.get(pin, [])]
                label = f"{instance} {pin}"
            if not shapes:
                fail(f"{net}: terminal {label} has no shape")
            nodes.append(shapes)
            labels.append(label)
        terminal_count += len(terminals)
        wires = 0
        for route in routes:
            if not route:
                continue
            shapes, length, via_count = route_shapes(route, technology, vias)
            total_length += length
            total_vias += via_count
            for layer, box, kind in shapes:
                nodes.append(box if layer == "via" else [(layer, box)])
                labels.append(kind)
                wires += 1
        groups = components_of(nodes)
        terminal_groups = {groups[index] for index in range(len(terminals))}
        if not wires:
            faults.append(f"{net} has no wire")
        elif len(terminal_groups) > 1:
            apart = [labels[index] for index in range(len(terminals)) if groups[index] != groups[0]]
            faults.append(f"{net} is open: {', '.join(apart)} apart from {labels[0]}")
        stray = sum(1 for index in range(len(terminals), len(nodes)) if groups[index] not in terminal_groups)
        if stray:
            faults.append(f"{net} has wire joined to no terminal ({stray} shapes)")

    for fault in faults:
        print(f"top_wiring: {args.label} {fault}")
    if faults:
        print(f"top_wiring: {args.label} FAIL, {len(faults)} faults in {args.def_file}")
        sys.exit(1)
    print(f"top_wiring: {args.label} {len(nets)} nets join all {terminal_count} terminals, no open, "
          f"{total_length / units:.3f} um of wire, {total_vias} vias")


if __name__ == "__main__":
    main()

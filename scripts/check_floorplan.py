#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = ("BUF", "HB", "INV")
TIE_CELLS = ("TIELO", "TIEHI")
SPARE_TIED_PINS = ("D", "SI", "SE")
EDGE_TOLERANCE = 1.0
UTILIZATION_TOLERANCE = 1.0
SUPPLY_TOLERANCE = 0.05
MAX_FAULTS_SHOWN = 40
ORIENT_TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    needed = ["FLOOR_UTILIZATION", "FLOOR_NOTCH", "FLOOR_MACRO_HALO", "FLOOR_CHANNEL", "FLOOR_BANK_REACH",
              "MAX_ROUTING_LAYER", "SCAN_CHAIN_LIMIT", "SCAN_KEEP_PATTERNS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise Unreadable(f"{path} lacks {' '.join(missing)}")
    return settings


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        kind = name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind, name = words
                if kind == "MACRO":
                    masters[name] = {"size": None, "block": False, "outputs": set()}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                kind = name = None
            elif kind == "SITE" and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
            elif kind == "MACRO" and words[0] == "PIN":
                pin = words[1]
            elif kind == "MACRO" and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    if not masters or not sites:
        raise Unreadable("no LEF macro or site read")
    return masters, sites


def statements(path):
    text = re.sub(r"^(END \w+)\s*$", r"\1 ;", open(path).read(), flags=re.MULTILINE)
    section = None
    for raw in re.split(r";\s*(?:\n|$)", text):
        words = raw.split()
        if not words:
            continue
        if words[0] == "END" and len(words) == 2:
            yield words[1], ["END"]
            section = None
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 2:
            section = words[0]
        else:
            yield section, words


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}, "rows": []}
    ended = set()
    for section, words in statements(path):
        if words == ["END"]:
            ended.add(section)
        elif section is None and words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif section is None and words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif section is None and words[0] == "ROW":
            length = int(words[7]) * float(words[11])
            design["rows"].append((words[2], float(words[3]), float(words[4]), length))
        elif section == "COMPONENTS" and words[0] == "-":
            status = words[words.index("+") + 1] if "+" in words else "UNPLACED"
            location = (0.0, 0.0, "N")
            if status in ("PLACED", "FIXED", "FIRM", "COVER"):
                at = words.index("(", words.index(status))
                location = (float(words[at + 1]), float(words[at + 2]), words[at + 4])
            design["components"][words[1]] = {"master": words[2], "status": status, "location": location}
        elif section == "PINS" and words[0] == "-":
            design["pins"][words[1]] = pin_shapes(words)
        elif section == "BLOCKAGES" and words[0] == "-":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
            design["blockages"].append((kind, tuple(numbers[:4])))
        elif section == "SPECIALNETS" and words[0] == "-":
            design["special"].extend(special_shapes(words))
        elif section == "NETS" and words[0] == "-":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        elif section is not None and words[0] != "-":
            raise Unreadable(f"{path}: unparsed line in {section}: {' '.join(words[:6])}")
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"{path} has no {key}")
    missing = {"COMPONENTS", "PINS", "NETS", "DESIGN"} - ended
    if missing:
        raise Unreadable(f"{path} ends before {' '.join(sorted(missing))} is complete")
    return design


def pin_shapes(words):
    text = " ".join(words)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not place:
        return []
    origin_x, origin_y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\w+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        corners = [ORIENT_TRANSFORMS[orient](float(x), float(y)) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(origin_x + corner[0] for corner in corners)
        ys = sorted(origin_y + corner[1] for corner in corners)
        shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
    return shapes


def special_shapes(words):
    shapes = []
    text = " ".join(words)
    for part in re.split(r"\+ ROUTED | NEW ", text)[1:]:
        match = re.match(r"(\w+) (\d+) .*?((?:\( [-\d* ]+ \) ?)+)", part)
        if not match:
            continue
        layer, width = match.group(1), float(match.group(2))
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(3))
        coordinates = []
        for x, y in points:
            previous = coordinates[-1] if coordinates else (0.0, 0.0)
            coordinates.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        # Special wires end at their points, with no extension.
        half = width / 2
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            across_x = half if x0 == x1 else 0
            across_y = half if y0 == y1 else 0
            shapes.append((layer, (min(x0, x1) - across_x, min(y0, y1) - across_y,
                                   max(x0, x1) + across_x, max(y0, y1) + across_y)))
    return shapes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["location"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width * dbu, y + height * dbu)


class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def check_notch(design, masters, row_height, settings, report):
    dbu = design["dbu"]
    die = design["die"]
    width_share, height_share = (float(value) for value in settings["FLOOR_NOTCH"].split())
    size = [float(value) for value in settings.get("FLOOR_NOTCH_SIZE", "").split()]
    if size and len(size) != 2:
        raise Unreadable(f"FLOOR_NOTCH_SIZE is '{settings['FLOOR_NOTCH_SIZE']}', not a width and a height")
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"
                 and box[2] >= die[2] and box[3] >= die[3]]
    if not report.check(len(placement) == 1, "no placement blockage in the upper right corner"):
        return None
    notch = placement[0]
    share_x = (die[2] - notch[0]) / (die[2] - die[0])
    share_y = (die[3] - notch[1]) / (die[3] - die[1])
    if size:
        # A notch of fixed size holds a neighbour's array, which must fit to the grid's nanometre.
        width, height = ((die[2] - notch[0]) / dbu, (die[3] - notch[1]) / dbu)
        report.check(abs(width - size[0]) < 0.001 and abs(height - size[1]) < 0.001,
                     f"notch is {width:.3f} x {height:.3f} um, not {size[0]:.3f} x {size[1]:.3f}")
    else:
        report.check(abs(share_x - width_share) < 0.01 and abs(share_y - height_share) < 0.01,
                     f"notch is {share_x:.3f} x {share_y:.3f} of the box, not {width_share} x {height_share}")
    for layer in [f"M{index}" for index in range(1, 8)]:
        covered = [box for kind, box in design["blockages"] if kind == layer and box[0] <= notch[0]
                   and box[1] <= notch[1] + row_height and box[2] >= notch[2] and box[3] >= notch[3]]
        report.check(covered, f"no {layer} obstruction over the notch")
    for name, component in design["components"].items():
        if component["status"] != "UNPLACED" and component["master"] in masters:
            report.check(not overlaps(component_box(component, masters, dbu), notch), f"{name} lies in the notch")
    for name, shapes in design["pins"].items():
        for layer, box in shapes:
            report.check(not overlaps(box, notch), f"pin {name} lies in the notch")
    inside = (notch[0] + SUPPLY_TOLERANCE * dbu, notch[1] + SUPPLY_TOLERANCE * dbu, notch[2], notch[3])
    for layer, box in design["special"]:
        report.check(not overlaps(box, inside),
                     f"supply wire on {layer} in the notch at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f})")
    return notch


def l_core(design, masters, sites, notch):
    dbu = design["dbu"]
    boxes = [(x, y, x + length, y + sites[site][1] * dbu) for site, x, y, length in design["rows"]]
    boxes += [component_box(component, masters, dbu) for component in design["components"].values()
              if masters[component["master"]]["block"]]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch[0]) * (core[3] - notch[1])
    return core, area / dbu ** 2


def utilization(design, masters, core_area):
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith(PHYSICAL_ONLY):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    return 100.0 * area / core_area


def check_macros(design, masters, site, core, notch, settings, report):
    dbu = design["dbu"]
    site_width, row_height = round(site[0] * dbu), round(site[1] * dbu)
    halo = float(settings["FLOOR_MACRO_HALO"]) * dbu
    boxes = []
    for name, component in sorted(design["components"].items()):
        if not masters[component["master"]]["block"]:
            continue
        box = component_box(component, masters, dbu)
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {name} is not fixed")
        report.check(component["location"][2] in ("N", "FN"), f"macro {name} is not R0 or MY")
        on_grid = (box[0] - core[0]) % site_width == 0 and (box[1] - core[1]) % row_height == 0
        report.check(on_grid, f"macro {name} is off the grid")
        report.check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"macro {name} leaves the core")
        report.check(not overlaps(box, notch), f"macro {name} lies in the notch")
        for other_name, other in boxes:
            report.check(not overlaps((box[0] - halo, box[1], box[2] + halo, box[3]), other),
                         f"macro {name} overlaps {other_name} or its halo")
        boxes.append((name, box))
    report.check(boxes, "no macro")
    farthest = check_channels(design, boxes, core, notch, settings, report)
    return len(boxes), farthest


def check_channels(design, boxes, core, notch, settings, report):
    dbu = design["dbu"]
    least = float(settings["FLOOR_CHANNEL"].split()[0]) * dbu
    reach = float(settings["FLOOR_BANK_REACH"])
    components = design["components"]

    # R0 keeps the pin edge on the left, MY turns it to the right.
    def facing(name, box):
        return (box[0], -1) if components[name]["location"][2] == "N" else (box[2], 1)

    unpaired = []
    farthest = 0.0
    for name, box in boxes:
        edge, direction = facing(name, box)
        ahead = []
        for other_name, other in boxes:
            near = other[0] if direction > 0 else other[2]
            if other[1] < box[3] and box[1] < other[3] and (near - edge) * direction >= 0:
                ahead.append((abs(near - edge), other_name, other))
        if ahead:
            gap, other_name, other = min(ahead)
            report.check(gap >= least, f"macro {name} has {gap / dbu:.2f} um before its pins, less than the channel")
            if facing(other_name, other)[1] == direction:
                unpaired.append(name)
        else:
            room = core[2] - edge if direction > 0 else edge - core[0]
            report.check(room >= least, f"macro {name} faces the core edge at {room / dbu:.2f} um")
            unpaired.append(name)
        distance = abs(edge - notch[0]) + abs((box[1] + box[3]) / 2 - notch[1])
        farthest = max(farthest, distance / dbu)
        report.check(distance / dbu <= reach,
                     f"macro {name} has its pins {distance / dbu:.1f} um from the inner corner, over {reach:.0f}")
    report.check(len(unpaired) <= len(boxes) % 2,
                 f"macros without a facing partner: {' '.join(unpaired)}")
    return farthest


def outer_edges(design, notch):
    # The notch takes the upper right corner, so the left and bottom edges are whole. The
    # longer of the two is the long outer edge, and the other is the far outer edge.
    die = design["die"]
    left = die[3] - die[1]
    bottom = die[2] - die[0]
    if notch[0] >= die[2] or notch[1] >= die[3]:
        return None
    return ("left", "bottom") if left >= bottom else ("bottom", "left")


def on_edge(box, die, side, tolerance):
    if side == "left":
        return box[0] - die[0] <= tolerance
    return box[1] - die[1] <= tolerance


def check_pins(design, notch, layers, report):
    die = design["die"]
    notch_top = notch[1] + (die[3] - notch[1]) / 2
    tolerance = EDGE_TOLERANCE * design["dbu"]
    edges = outer_edges(design, notch)
    if not report.check(edges, "the outline has no notch, so the outer edges are unknown"):
        return None
    long_edge, far_edge = edges
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            report.check(shapes and all(layer == "M7" for layer, box in shapes), f"supply pin {name} is not on M7")
            continue
        if not report.check(shapes, f"pin {name} is not placed"):
            continue
        layer, box = shapes[0]
        report.check(layer in layers, f"pin {name} is on {layer}")
        if name.startswith("match_"):
            good = abs(box[2] - notch[0]) <= tolerance and notch[1] <= box[1] and box[3] <= notch_top
            report.check(good, f"pin {name} is not on the notch edge near its inner corner")
        elif name.startswith("record_"):
            report.check(on_edge(box, die, far_edge, tolerance),
                         f"pin {name} is not on the far outer edge ({far_edge})")
        elif re.match(r"(clk_|rst_|scan_|rate_select$)", name):
            report.check(on_edge(box, die, long_edge, tolerance),
                         f"pin {name} is not on the long outer edge ({long_edge})")
        else:
            report.check(False, f"pin {name} belongs to no pin group")
    return edges


def trace_chains(design, masters, settings, report):
    components = design["components"]
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in masters[components[instance]["master"]]["outputs"]:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    pin_net, instance_inputs = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and pin not in masters[components[instance]["master"]]["outputs"]:
                instance_inputs.setdefault(instance, []).append(net)

    def dma_flop(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(200):
            if net is None or net not in drivers:
                return False
            driver, pin = drivers[net]
            master = components[driver]["master"]
            if master.startswith(PASS_THROUGH) or master.startswith("ICG"):
                net = pin_net.get((driver, "A" if not master.startswith("ICG") else "CLK"))
                continue
            return any(clock_port(candidate, "clk_dma") for candidate in instance_inputs.get(driver, []))
        return False

    def clock_port(net, port):
        for _ in range(50):
            if ("PIN", port) in design["nets"].get(net, []):
                return True
            if net not in drivers or not components[drivers[net][0]]["master"].startswith(PASS_THROUGH):
                return False
            net = pin_net.get((drivers[net][0], "A"))
        return False

    def next_scan_input(net):
        found = []
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SI":
                found.append(instance)
            elif master.startswith(("BUF", "HB")):
                output = pin_net.get((instance, "Y"))
                if output is not None:
                    found.extend(next_scan_input(output))
        return found

    limit = int(settings["SCAN_CHAIN_LIMIT"])
    keep = settings["SCAN_KEEP_PATTERNS"].split()
    ports = sorted((name for name in design["pins"] if name.startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    on_chain = set()
    lengths = []
    for port in ports:
        net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
        chain = []
        while net is not None:
            following = next_scan_input(net)
            if not report.check(len(following) <= 1, f"{port} chain forks after {len(chain)} flops"):
                break
            if not following:
                break
            flop = following[0]
            if not report.check(flop not in on_chain, f"{port} chain loops at {flop}"):
                break
            chain.append(flop)
            on_chain.add(flop)
            net = pin_net.get((flop, "QN"))
        report.check(0 < len(chain) <= limit, f"{port} chain has {len(chain)} flops, limit {limit}")
        domains = {dma_flop(flop) for flop in chain}
        report.check(len(domains) <= 1, f"{port} chain mixes DMA and core flops")
        lengths.append(f"{len(chain)}{' DMA' if True in domains else ''}")
        if chain:
            plain = chain[-1].replace("\\", "")
            report.check(not any(fnmatch.fnmatch(plain, pattern) for pattern in keep),
                         f"{port} chain ends on a synchronizer")

    # SPARE FLOPS
    # A scan flop off every chain is set aside as a spare only when D, SI and SE come from a
    # tie cell and no output has a load, so that a flop dropped by the stitcher still fails.
    def spare_fault(instance):
        for pin in SPARE_TIED_PINS:
            net = pin_net.get((instance, pin))
            driver = drivers.get(net)
            if driver is None or not components[driver[0]]["master"].startswith(TIE_CELLS):
                return f"its {pin} is not driven by a tie cell"
        for pin in sorted(masters[components[instance]["master"]]["outputs"]):
            net = pin_net.get((instance, pin))
            others = [end for end in design["nets"].get(net, []) if end != (instance, pin)]
            if others:
                return f"its {pin} has a load ({' '.join(others[0])})"
        return None

    spares = 0
    for name, component in components.items():
        master = component["master"]
        if master.startswith("SDF") and name not in on_chain:
            fault = spare_fault(name)
            if fault is None:
                spares += 1
            else:
                report.check(False, f"scan flop {name} is on no chain, and {fault}")
        elif master.startswith("DFF"):
            plain = name.replace("\\", "")
            report.check(any(fnmatch.fnmatch(plain, pattern) for pattern in keep), f"flop {name} is not scanned")
    return lengths, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.config)
        masters, sites = read_lef(arguments.lef)
        start = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        unknown = {component["master"] for design in (start, placed) for component in design["components"].values()
                   if component["master"] not in masters}
        if unknown:
            raise Unreadable(f"no LEF for {' '.join(sorted(unknown))}")
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"check_floorplan: cannot read: {error}")
        return 2

    report = Report()
    report.check(settings["MAX_ROUTING_LAYER"] == "M7", f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")
    layers = [f"M{index}" for index in range(1, 8)]
    site = sites[placed["rows"][0][0]]
    notch = check_notch(placed, masters, site[1] * placed["dbu"], settings, report)
    if notch is None:
        notch = placed["die"][2:] * 2
    core, core_area = l_core(placed, masters, sites, notch)
    start_utilization = utilization(start, masters, core_area)
    placed_utilization = utilization(placed, masters, core_area)
    target = float(settings["FLOOR_UTILIZATION"])
    report.check(abs(start_utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {start_utilization:.1f} % is not within {UTILIZATION_TOLERANCE:.0f} point "
                 f"of {target:.0f} %")
    macros, farthest = check_macros(placed, masters, site, core, notch, settings, report)
    edges = check_pins(placed, notch, layers, report)
    lengths, spares = trace_chains(placed, masters, settings, report)
    for layer, box in placed["special"]:
        report.check(layer in layers, f"supply wire on {layer}")

    dbu = placed["dbu"]
    die = placed["die"]
    print(f"check_floorplan: die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, L core {core_area:.1f} um2, "
          f"notch from ({notch[0] / dbu:.3f}, {notch[1] / dbu:.3f})")
    print(f"check_floorplan: utilization {start_utilization:.1f} % at the start, {placed_utilization:.1f} % placed")
    print(f"check_floorplan: {macros} macros, the farthest pin edge {farthest:.1f} um from the inner corner")
    if edges:
        print(f"check_floorplan: long outer edge {edges[0]}, far outer edge {edges[1]}")
    print(f"check_floorplan: {len(lengths)} chains of {', '.join(lengths)} flops")
    print(f"check_floorplan: {spares} spare scan flops with tied inputs and no load, left off the chains")
    for fault in report.faults[:MAX_FAULTS_SHOWN]:
        print(f"check_floorplan: FAIL {fault}")
    if len(report.faults) > MAX_FAULTS_SHOWN:
        print(f"check_floorplan: FAIL and {len(report.faults) - MAX_FAULTS_SHOWN} more faults")
    print(f"check_floorplan: {'FAIL' if report.faults else 'PASS'}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re

from layout_files import Layout, fail

PORTS = re.compile(r"get_ports\s+\{([^}]*)\}")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")
CREATED = re.compile(r"^create_clock\s+-name\s+(\S+)")


def sdc_commands(path):
    command = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            command += line
            if command.strip() and not command.lstrip().startswith("#"):
                yield command.strip()
            command = ""


def port_clocks(path):
    """Clock sources and the clocks that time each port, from a resolved SDC."""
    sources = {}
    timed = {}
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            name = CREATED.match(command).group(1)
            for port in PORTS.findall(command):
                sources[port.strip()] = name
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = CLOCK.search(command)
            if not clock:
                continue
            for port in PORTS.findall(command):
                timed.setdefault(port.strip(), []).append(clock.group(1))
    return sources, timed


def main():
    parser = argparse.ArgumentParser(
        description="List every port of the routed DEF around the L, with its clocks from the mode SDCs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--generator", required=True, help="note for the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)

    # CLOCKS
    sources = {}
    clocks = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            fail(f"--sdc {item} is not MODE=FILE")
        mode_sources, mode_timed = port_clocks(path)
        if not mode_sources:
            fail(f"{path} creates no clock")
        sources.update(mode_sources)
        for port, names in mode_timed.items():
            for name in names:
                if name not in clocks.setdefault(port, []):
                    clocks[port].append(name)

    # SIGNAL PORTS
    rows = []
    placed = {}
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"port {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, shape = pin["shapes"][0]
        _, side, start, end = layout.side_of(shape)
        x = (shape[0] + shape[2]) / 2
        y = (shape[1] + shape[3]) / 2
        # Along the side in the outline's own direction, counterclockwise.
        along = (x - start[0]) * (end[0] - start[0]) + (y - start[1]) * (end[1] - start[1])
        name = pin["name"]
        if name in sources:
            use, clock = "clock", sources[name]
        else:
            use, clock = "signal", "/".join(clocks.get(name, [])) or "-"
        placed.setdefault(side, []).append((along, name, [name, pin["direction"].lower(), use, clock,
                                                          side, layer, x, y]))

    for side, _, _ in layout.sides:
        for _, _, row in sorted(placed.pop(side, [])):
            rows.append(row)
    if placed:
        fail(f"ports on unknown sides: {sorted(placed)}")

    # SUPPLY STRAPS
    for pin in sorted(layout.pins.values(), key=lambda pin: pin["name"]):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, shape in sorted(pin["shapes"], key=lambda item: item[1]):
            rows.append([pin["name"], pin["direction"].lower(), pin["use"].lower(), "-", "strap", layer,
                         (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2])

    with open(args.out, "w") as handle:
        handle.write(f"# {args.generator}\n")
        handle.write("port,direction,use,clock,edge,layer,x_um,y_um\n")
        for row in rows:
            x, y = row[6], row[7]
            handle.write(",".join(row[:6] + [f"{x / layout.units:.3f}", f"{y / layout.units:.3f}"]) + "\n")
    print(f"pin_order: {len(rows)} rows, {sum(1 for row in rows if row[4] != 'strap')} ports on "
          f"{len(layout.sides)} sides, {args.out}")


if __name__ == "__main__":
    main()

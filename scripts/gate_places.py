#!/usr/bin/env python3
"""Distance of each clock gate of a placed DEF from the centroid of the registers that its
gated clock drives, through any tree buffers, and the spread of those registers."""
import argparse
import math
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gates", required=True, help="regular expression of the gate instances")
    parser.add_argument("--expect-gates", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest allowed distance of a gate from its registers' centroid, um")
    args = parser.parse_args()

    pattern = re.compile(args.gates)
    units = None
    places = {}
    cells = {}
    inst_pins = {}
    gate_nets = {}
    net_pins = {}
    section = None
    net = None
    in_pins = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith(("END COMPONENTS", "END NETS")):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"gate_places: unparsed component line: {line.strip()}")
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                cells[match.group(1)] = match.group(2)
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    net_pins[net] = []
                    in_pins = True
                    stripped = stripped[2 + len(net):]
                if net is not None and in_pins:
                    if "+" in stripped:
                        in_pins = False
                    for inst, pin in PIN.findall(stripped.split("+")[0]):
                        net_pins[net].append((inst, pin))
                        inst_pins.setdefault(inst, {})[pin] = net
                        if pin == "GCLK" and pattern.search(inst.replace("\\", "")):
                            gate_nets[inst] = net
                if stripped.endswith(";"):
                    net = None
    if units is None:
        sys.exit("gate_places: no UNITS DISTANCE MICRONS")
    if len(gate_nets) != args.expect_gates:
        sys.exit(f"gate_places: {len(gate_nets)} gates match, not {args.expect_gates}")

    distances = []
    failed = []
    for gate, gated in sorted(gate_nets.items()):
        sinks = []
        nets = [gated]
        while nets:
            for inst, pin in net_pins[nets.pop()]:
                if inst == gate or pin == "Y":
                    continue
                if pin == "CLK":
                    sinks.append(inst)
                elif pin == "A" and cells.get(inst, "").startswith(("BUF", "INV")):
                    if "Y" not in inst_pins.get(inst, {}):
                        sys.exit(f"gate_places: tree cell {inst} has no output net")
                    nets.append(inst_pins[inst]["Y"])
                else:
                    sys.exit(f"gate_places: {gate}'s gated clock reaches {cells.get(inst)} {inst}/{pin}")
        if not sinks:
            failed.append(f"{gate}: no register on its gated clock {gated}")
            continue
        xs = [places[inst][0] / units for inst in sinks]
        ys = [places[inst][1] / units for inst in sinks]
        cx, cy = statistics.fmean(xs), statistics.fmean(ys)
        gx, gy = places[gate][0] / units, places[gate][1] / units
        distance = math.hypot(gx - cx, gy - cy)
        spread = max(math.hypot(x - cx, y - cy) for x, y in zip(xs, ys))
        distances.append(distance)
        print(f"{gate.replace(chr(92), '')}: {len(sinks)} registers, {distance:.1f} um from their centroid, "
              f"farthest register {spread:.1f} um from it")
        if distance > args.max_distance:
            failed.append(f"{gate}: {distance:.1f} um from its registers' centroid, more than {args.max_distance}")
    print(f"gate places: {len(distances)} gates, median {statistics.median(distances):.1f} um and largest "
          f"{max(distances):.1f} um from their registers' centroid")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

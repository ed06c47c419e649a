#!/usr/bin/env python3
"""Lists each clock gate of a synthesized netlist with the registers that its gated clock
drives, grouped by gate kind, and checks the counts against the expected registers."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
PIN = re.compile(r"^\s*\.(\w+)\(([^()]*)\),?$")


def read_instances(path):
    instances = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = {"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                continue
            if line.strip().startswith(");"):
                instances.append(current)
                current = None
                continue
            pin = PIN.match(line)
            if not pin:
                sys.exit(f"gate_groups: unparsed line in {current['name']}: {line.strip()}")
            current["pins"][pin.group(1)] = pin.group(2).strip()
    if current is not None:
        sys.exit("gate_groups: netlist ends inside an instance")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_SL")
    parser.add_argument("--gates", required=True, help="regular expression of the gate instances to list")
    parser.add_argument("--expect-gates", type=int, required=True)
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    pattern = re.compile(args.gates)
    gates = {}
    for inst in instances:
        if inst["cell"] == args.gate_cell and pattern.search(inst["name"]):
            if "GCLK" not in inst["pins"]:
                sys.exit(f"gate_groups: {inst['name']} has no GCLK pin")
            gates[inst["pins"]["GCLK"]] = inst["name"]
    if len(gates) != args.expect_gates:
        sys.exit(f"gate_groups: {len(gates)} gates match, not {args.expect_gates}")

    sinks = defaultdict(list)
    others = defaultdict(list)
    flops = 0
    for inst in instances:
        clock = inst["pins"].get("CLK")
        if clock in gates and inst["name"] not in gates.values():
            if inst["cell"].startswith(("DFF", "SDF", "ASYNC_DFF")):
                sinks[gates[clock]].append(inst["name"])
            else:
                others[gates[clock]].append(f"{inst['cell']} {inst['name']}")
        if inst["cell"].startswith(("DFF", "SDF", "ASYNC_DFF")):
            flops += 1
    failed = [f"{gate} drives no register" for gate in gates.values() if not sinks[gate]]
    failed += [f"{gate} drives {cell}, not a register" for gate, cells in others.items() for cell in cells]

    kinds = defaultdict(lambda: [0, 0])
    for gate in sorted(gates.values()):
        kind = re.sub(r"\[\d+\]", "[*]", gate)
        kinds[kind][0] += 1
        kinds[kind][1] += len(sinks[gate])
    gated = sum(len(names) for names in sinks.values())
    print(f"{'gate':56s} {'gates':>5s} {'flops':>6s} {'per gate':>8s}")
    for kind, (count, registers) in sorted(kinds.items()):
        print(f"{kind:56s} {count:5d} {registers:6d} {registers / count:8.1f}")
    print(f"gate groups: {len(gates)} gates clock {gated} of {flops} registers ({100.0 * gated / flops:.1f}%)")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from scan_shift import CheckFailed, Netlist, clean, read_liberty  # noqa: E402

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


# REGISTER LIST
# Each line names registers of the resynthesized netlist by pattern, whether the ECO adds
# them or gives them a new input cone, and the reason.
def read_register_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2 or fields[1] not in ("added", "changed"):
            raise CheckFailed(f"{path}:{number}: expected 'PATTERN added|changed', got '{line}'")
        entries.append((fields[0], fields[1]))
    return entries


def matches(name, pattern):
    # Only * is a wildcard, so that bus indices stand as written.
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def is_sequential(model):
    return model is None or bool(model.flops or model.latches or model.clock_gate) \
        or any(function is None for function in model.outputs.values())


def flop_names(netlist, cells):
    return {name for name, (cell, _) in netlist.instances.items()
            if cells.get(cell) is not None and cells[cell].flops}


class Cone:
    def __init__(self, netlist, cells, ports):
        self.netlist = netlist
        self.cells = cells
        self.ports = ports
        self.gates = {}
        self.boundary = set()

    def source(self, net):
        # Follows assigns to the net that a cell or a port drives.
        seen = set()
        while True:
            if net in CONSTANTS:
                return ("tie", CONSTANTS[net])
            driver = self.netlist.drivers.get(net)
            if driver is None:
                if re.sub(r"\[\d+\]$", "", net) in self.ports:
                    return ("port", net)
                raise CheckFailed(f"net {net} has no driver")
            name, pin = driver
            if name.startswith("assign "):
                if net in seen:
                    raise CheckFailed(f"assign loop at {net}")
                seen.add(net)
                net = dict(self.netlist.assigns)[name[len("assign "):]]
                continue
            return ("cell", name, pin, net)

    def reference(self, net):
        # A net of the cone is named after its source; every other source is an existing pin.
        source = self.source(net)
        if source[0] != "cell":
            return source
        _, name, pin, driven = source
        if name in self.gates:
            return ("net", driven)
        return ("pin", name, pin)

    def walk(self, net):
        pending = [net]
        while pending:
            source = self.source(pending.pop())
            if source[0] != "cell":
                continue
            _, name, pin, _ = source
            cell, connections = self.netlist.instances[name]
            model = self.cells.get(cell)
            if is_sequential(model):
                self.boundary.add((name, pin))
                continue
            if name in self.gates:
                continue
            self.gates[name] = cell
            for input_pin in model.inputs:
                if input_pin not in connections:
                    raise CheckFailed(f"{name}: input {input_pin} is not connected")
                pending.append(connections[input_pin])


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


def main():
    parser = argparse.ArgumentParser(description="Input cones of the ECO's registers, as data for the layout script")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--start-netlist", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="flow_counter")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, options.top)
        start = Netlist(options.start_netlist, options.top)
        used = {cell for cell, _ in netlist.instances.values()} | {cell for cell, _ in start.instances.values()}
        cells = read_liberty(options.lib, used)
        missing = sorted(cell for cell in used if cell not in cells)
        if missing:
            raise CheckFailed(f"no Liberty for {', '.join(missing[:5])}")
        netlist.connect(cells)
        start.connect(cells)
        declarations = re.findall(r"\binput\s+(?:\[[^\]]*\]\s*)?([^;]+);", Path(options.netlist).read_text())
        ports = {clean(name) for text in declarations for name in text.split(",")}

        # REGISTERS
        flops = flop_names(netlist, cells)
        start_flops = flop_names(start, cells)
        entries = read_register_list(options.registers)
        targets = {}
        for pattern, kind in entries:
            matched = sorted(name for name in flops if matches(name, pattern))
            if not matched:
                raise CheckFailed(f"register pattern {pattern} matches nothing")
            for name in matched:
                exists = name in start_flops
                if (kind == "added") == exists:
                    state = "exists" if exists else "does not exist"
                    raise CheckFailed(f"{name} is listed as {kind} but {state} in the frozen netlist")
                targets[name] = kind
        unlisted = sorted(flops - start_flops - set(targets))
        if unlisted:
            raise CheckFailed(f"{len(unlisted)} new registers are not listed, first {unlisted[0]}")
        dropped = sorted(start_flops - flops)
        if dropped:
            raise CheckFailed(f"{len(dropped)} registers of the frozen netlist are gone, first {dropped[0]}")

        # CONES
        cone = Cone(netlist, cells, ports)
        clock_pins = {}
        for name in sorted(targets):
            cell, connections = netlist.instances[name]
            model = cells[cell]
            clock_pin = model.flops[0][1].strip("()! ")
            clock_pins[name] = clock_pin
            for pin in model.inputs:
                if pin != clock_pin:
                    cone.walk(connections[pin])

        # DATA FOR THE LAYOUT SCRIPT
        lines = ["# Written by eco/cone_copy.py from the resynthesized netlist.", ""]
        lines.append("set eco_gates {")
        for name in sorted(cone.gates):
            lines.append(f"  {{{tcl_word(name)} {cone.gates[name]}}}")
        lines.append("}")
        lines.append("set eco_registers {")
        for name in sorted(targets):
            cell, connections = netlist.instances[name]
            clock = cone.source(connections[clock_pins[name]])
            if clock[0] != "cell":
                raise CheckFailed(f"{name}: clock comes from {clock}")
            clock_reference = ("pin", clock[1], clock[2])
            lines.append(f"  {{{tcl_word(name)} {cell} {targets[name]} {clock_pins[name]} "
                         f"{tcl_reference(clock_reference)}}}")
        lines.append("}")
        lines.append("set eco_connections {")
        for name in sorted(cone.gates) + sorted(targets):
            cell, connections = netlist.instances[name]
            model = cells[cell]
            for pin in sorted(connections):
                net = connections[pin]
                if isinstance(net, list):
                    raise CheckFailed(f"{name}.{pin} is a bus")
                if name in targets and pin == clock_pins[name]:
                    continue
                if pin in model.outputs:
                    if name in targets:
                        continue
                    reference = ("net", net)
                elif pin in model.inputs:
                    reference = cone.reference(net)
                else:
                    raise CheckFailed(f"{name}.{pin} is neither input nor output of {cell}")
                lines.append(f"  {{{tcl_word(name)} {pin} {tcl_reference(reference)}}}")
        lines.append("}")
        Path(options.tcl).write_text("\n".join(lines) + "\n")

        # REPORT
        added = sorted(name for name, kind in targets.items() if kind == "added")
        changed = sorted(name for name, kind in targets.items() if kind == "changed")
        report = [f"registers added {len(added)}, given a new cone {len(changed)}",
                  f"cone gates {len(cone.gates)}, boundary pins {len(cone.boundary)}"]
        usage = {}
        for cell in cone.gates.values():
            usage[cell] = usage.get(cell, 0) + 1
        report += [f"  {count:4d} {cell}" for cell, count in sorted(usage.items(), key=lambda item: -item[1])]
        report += ["registers:"] + [f"  {targets[name]:7s} {name}" for name in sorted(targets)]
        report += ["boundary:"] + [f"  {name} {pin}" for name, pin in sorted(cone.boundary)]
        Path(options.report).write_text("\n".join(report) + "\n")
        print("\n".join(report[:2]))
    except (CheckFailed, OSError, KeyError, IndexError) as error:
        print(f"cone_copy: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

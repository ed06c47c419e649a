#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HARNESS = ROOT / "tests/system/scan_shift_tb.sv"
CHAIN_LIMIT = 1000
CORE_CHAIN_LIMIT = 900
TIE_CELLS = ("TIELO", "TIEHI")
SPARE_TIED_PINS = ("D", "SI", "SE")
EXTRA_CYCLES = 200
BUILD_TIMEOUT_S = 1500
RUN_TIMEOUT_S = 600


class CheckFailed(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin name to function, or None
        self.buses = {}         # bus name to (direction, msb, lsb)
        self.flops = []         # (state, clocked_on, next_state, has_set_or_clear)
        self.latches = []       # (state, enable, data_in, has_set_or_clear)
        self.clock_gate = None


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
TYPE_GROUP = re.compile(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", re.S)
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_cell(name, block, types):
    cell = Cell(name)
    stack = []
    for line in block.splitlines():
        change = line.count("{") - line.count("}")
        group = GROUP_OPEN.match(line)
        if group:
            stack.append((group.group(1), group.group(2).replace('"', "").strip(), {}))
            change -= 1
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 1 and attribute.group(1) == "clock_gating_integrated_cell":
                cell.clock_gate = attribute.group(2).strip()
            elif attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        for _ in range(change):
            stack.append(("", "", {}))
        for _ in range(-change):
            if not stack:
                break
            closed = stack.pop()
            if len(stack) == 1:
                finish_group(cell, closed, types)
    return cell


def finish_group(cell, group, types):
    kind, arguments, attributes = group
    direction = attributes.get("direction")
    if kind == "pin" and direction == "input":
        cell.inputs.append(arguments)
    elif kind == "pin" and direction == "output":
        cell.outputs[arguments] = attributes.get("function")
    elif kind == "bus":
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None:
            raise CheckFailed(f"{cell.name}: bus {arguments} has an unknown type")
        cell.buses[arguments] = (direction, *bus_type)
    elif kind == "ff":
        state = arguments.split(",")[0].strip()
        special = "clear" in attributes or "preset" in attributes
        cell.flops.append((state, attributes.get("clocked_on"), attributes.get("next_state"), special))
    elif kind == "latch":
        state = arguments.split(",")[0].strip()
        special = "clear" in attributes or "preset" in attributes
        cell.latches.append((state, attributes.get("enable"), attributes.get("data_in"), special))


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(Path(path))
        types = {}
        for match in TYPE_GROUP.finditer(text):
            body = match.group(2)
            msb = re.search(r"bit_from\s*:\s*(\d+)", body)
            lsb = re.search(r"bit_to\s*:\s*(\d+)", body)
            if msb and lsb:
                types[match.group(1)] = (int(msb.group(1)), int(lsb.group(1)))
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start.start():end], types)
    return cells


# CELL MODELS
def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    return expression


def cell_model(cell):
    ports = [f"input {pin}" for pin in cell.inputs]
    ports += [f"output {pin}" for pin in cell.outputs]
    for bus, (direction, msb, lsb) in cell.buses.items():
        ports.append(f"{direction} [{msb}:{lsb}] {bus}")
    lines = [f"module {cell.name} ({', '.join(ports)});"]

    # The integrated clock gate holds its enable in a latch that is open while CLK is low,
    # so the gated clock only passes whole pulses.
    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol" or set(cell.inputs) != {"CLK", "ENA", "SE"}:
            raise CheckFailed(f"{cell.name}: clock gate {cell.clock_gate} has no model")
        output = next(iter(cell.outputs))
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;",
                  f"  assign {output} = CLK & enable_latch;"]
    else:
        for state, enable, data_in, special in cell.latches:
            if special or not enable or not data_in:
                raise CheckFailed(f"{cell.name}: latch with set, clear or no enable has no model")
            lines += [f"  reg {state};",
                      f"  always @* if ({verilog_expression(enable)}) {state} = {verilog_expression(data_in)};"]
        for state, clock, next_state, special in cell.flops:
            if special or not clock or not next_state or not re.fullmatch(r"\w+", clock):
                raise CheckFailed(f"{cell.name}: flop with set, clear or a clock expression has no model")
            lines += [f"  reg {state};",
                      f"  always @(posedge {clock}) {state} <= {verilog_expression(next_state)};"]
        for pin, function in cell.outputs.items():
            if function is None:
                raise CheckFailed(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
        for bus, (direction, msb, lsb) in cell.buses.items():
            if direction == "output":
                lines.append(f"  assign {bus} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise CheckFailed(f"no module {top} in {path}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.assigns = []
        self.outputs = set()
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            port = re.match(r"(?:output|inout)\b\s*(?:\[[^\]]*\])?(.*)", statement, re.S)
            if port:
                self.outputs.update(clean(name) for name in port.group(1).split(","))
            if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((clean(assign.group(1)), clean(assign.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise CheckFailed(f"unparsed netlist statement: {statement[:80]}")
            cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = [clean(bit) for bit in net.strip("{}").split(",")] if net.startswith("{") \
                    else clean(net)
            self.instances[name] = (cell, connections)

    def connect(self, cells):
        for name, (cell, connections) in self.instances.items():
            model = cells.get(cell)
            for pin, net in connections.items():
                if isinstance(net, list):
                    continue
                if model is not None and pin in model.outputs:
                    if net in self.drivers:
                        raise CheckFailed(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.loads[source].append(("assign " + target, "A"))
            self.drivers[target] = ("assign " + target, "Y")


# CHAINS
def is_scan_flop(cell):
    return cell.startswith("SDF")


def spare_fault(netlist, cells, name):
    # A scan flop off the chains is a spare only with D, SI and SE on a tie cell and no load
    # on any output, so that a flop that the stitcher dropped still fails.
    cell, connections = netlist.instances[name]
    for pin in SPARE_TIED_PINS:
        driver = netlist.drivers.get(connections.get(pin))
        if driver is None or driver[0].startswith("assign ") \
                or not netlist.instances[driver[0]][0].startswith(TIE_CELLS):
            return f"its {pin} is not driven by a tie cell"
    for pin in cells[cell].outputs:
        net = connections.get(pin)
        if net is None:
            continue
        if netlist.loads.get(net) or net.split("[")[0] in netlist.outputs:
            return f"its {pin} has a load"
    return None


def pass_through(netlist, cells, name):
    # A buffer, an inverter or an assign between two chain stages, with its output net.
    if name.startswith("assign "):
        return name[len("assign "):], 0
    cell, connections = netlist.instances[name]
    model = cells.get(cell)
    if model is None or model.flops or model.clock_gate or len(model.inputs) != 1 or len(model.outputs) != 1:
        return None
    output, function = next(iter(model.outputs.items()))
    inverting = function.replace(" ", "") in (f"!{model.inputs[0]}", f"(!{model.inputs[0]})")
    return connections.get(output), int(inverting)


def next_stage(netlist, cells, net, port, depth=0):
    # Returns (flop, inversions) for the SI pin fed by this net, or (None, inversions) when
    # the net reaches the scan output port.
    found = []
    if net == port:
        found.append((None, 0))
    for name, pin in netlist.loads.get(net, []):
        if not name.startswith("assign ") and is_scan_flop(netlist.instances[name][0]):
            if pin == "SI":
                found.append((name, 0))
            continue
        if depth < 8:
            stage = pass_through(netlist, cells, name)
            if stage and stage[0]:
                for flop, inversions in next_stage(netlist, cells, stage[0], port, depth + 1):
                    found.append((flop, inversions + stage[1]))
    return found


def trace_chain(netlist, cells, chain):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    while True:
        found = next_stage(netlist, cells, net, port)
        if len(found) != 1:
            where = members[-1] if members else net
            raise CheckFailed(f"chain {chain}: {len(found)} successors after {where}")
        flop, extra = found[0]
        inversions += extra
        if flop is None:
            return members, inversions
        if flop in members:
            raise CheckFailed(f"chain {chain}: loop at {flop}")
        members.append(flop)
        inversions += 1
        net = netlist.instances[flop][1].get("QN")
        if net is None:
            raise CheckFailed(f"chain {chain}: {flop} has no QN net")


def clock_root(netlist, cells, net, memo):
    seen = []
    while net not in memo:
        seen.append(net)
        driver = netlist.drivers.get(net)
        if driver is None or len(seen) > 60:
            result = f"undriven clock net {net}"
            break
        name, _ = driver
        if "u_core_mux" in name:
            result = "core"
            break
        if "u_dma_mux" in name:
            result = "dma"
            break
        if name.startswith("assign "):
            net = name[len("assign "):]
            continue
        cell, connections = netlist.instances[name]
        model = cells.get(cell)
        if model is not None and "CLK" in model.inputs:
            net = connections.get("CLK")
        elif model is not None and len(model.inputs) == 1:
            net = connections.get(model.inputs[0])
        else:
            result = f"clock through {cell} {name}"
            break
    else:
        result = memo[net]
    for item in seen:
        memo[item] = result
    return result


# SIMULATION
def simulate(netlist_path, models_path, work, chains, cycles, seed, threads):
    build = work / "verilator"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               f"-GCHAINS={chains}", "-Mdir", str(build), str(models_path), str(netlist_path), str(HARNESS)]
    log = work / "verilator_build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
    if result.returncode != 0:
        raise CheckFailed(f"Verilator build failed, see {log}")
    run = [str(build / "Vscan_shift_tb"), f"+cycles={cycles}", f"+seed={seed}",
           "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    result = subprocess.run(run, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    (work / "shift.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailed(f"shift simulation exited with {result.returncode}")
    shifted_in = []
    shifted_out = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            shifted_out.append(int(fields[2], 16))
            shifted_in.append(int(fields[3], 16))
    if len(shifted_in) != cycles:
        raise CheckFailed(f"shift simulation printed {len(shifted_in)} of {cycles} cycles")
    return shifted_in, shifted_out


def emerged(shifted_in, shifted_out, chain, delay, inversion):
    # Sampled out at cycle t is the bit driven at cycle t - delay, once the chain has filled.
    bits_in = [(word >> chain) & 1 for word in shifted_in]
    bits_out = [(word >> chain) & 1 for word in shifted_out]
    if delay >= len(bits_in):
        return False
    return all(bits_out[cycle] == bits_in[cycle - delay] ^ inversion for cycle in range(delay, len(bits_in)))


def measured_delay(shifted_in, shifted_out, chain, limit):
    for delay in range(1, limit):
        for inversion in (0, 1):
            if emerged(shifted_in, shifted_out, chain, delay, inversion):
                return delay, inversion
    return None, None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="flow_counter")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    results = []

    def record(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        work = Path(options.work)
        work.mkdir(parents=True, exist_ok=True)
        for path in [options.netlist, options.chain_file] + options.lib:
            if not Path(path).is_file():
                raise CheckFailed(f"missing input {path}")
        if shutil.which("verilator") is None:
            raise CheckFailed("verilator not found")

        # The layout flow may rewrite its results meanwhile, so both files are copied first.
        netlist_path = work / "netlist.v"
        chain_path = work / "scan_chains.txt"
        shutil.copyfile(options.netlist, netlist_path)
        shutil.copyfile(options.chain_file, chain_path)
        netlist = Netlist(netlist_path, options.top)
        used = {cell for cell, _ in netlist.instances.values()}
        cells = read_liberty(options.lib, used)

        # Cells that are in no library and connect nothing are physical only (taps, fill).
        models = []
        for name in sorted(used):
            if name in cells:
                models.append(cell_model(cells[name]))
            elif all(not connections for cell, connections in netlist.instances.values() if cell == name):
                models.append(f"module {name};\nendmodule")
            else:
                raise CheckFailed(f"cell {name} is in no library")
        models_path = work / "cell_models.v"
        models_path.write_text("\n\n".join(models) + "\n")
        netlist.connect(cells)

        # Trace every chain from its scan_in port to its scan_out port.
        ports = [net for net in netlist.loads if re.fullmatch(r"scan_in\[\d+\]", net)]
        chains = len(ports)
        if chains == 0:
            raise CheckFailed("no scan_in port is connected")
        listed = defaultdict(list)
        for line in chain_path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                raise CheckFailed(f"unparsed chain list line: {line}")
            listed[int(fields[0])].append(clean(fields[2]))

        # A broken chain is reported, and its shift is judged against the stitching list.
        traced = []
        for chain in range(chains):
            try:
                members, inversions = trace_chain(netlist, cells, chain)
                record(True, f"chain {chain} traced: {len(members)} flops, output "
                       f"{'inverted' if inversions % 2 else 'true'}")
            except CheckFailed as error:
                record(False, str(error))
                members, inversions = listed.get(chain, []), len(listed.get(chain, []))
            traced.append((members, inversions))

        # The stitching list must name the same flops in the same order.
        differing = [chain for chain in range(chains) if listed.get(chain) != traced[chain][0]]
        record(not differing and len(listed) == chains,
               f"chain list agrees with the netlist for {chains - len(differing)} of {chains} chains")

        scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
        on_chains = {flop for members, _ in traced for flop in members}
        off_chains = {name: spare_fault(netlist, cells, name) for name in sorted(scan_flops - on_chains)}
        spares = {name for name, fault in off_chains.items() if fault is None}
        print(f"{len(spares)} spare scan flops with tied inputs and no load, left off the chains")
        for name, fault in off_chains.items():
            if fault is not None:
                print(f"scan flop {name} is on no chain, and {fault}")
        record(scan_flops - spares == on_chains,
               f"{len(on_chains)} of {len(scan_flops) - len(spares)} scan flops on chains")

        # Domains come from the test mux that each flop's clock reaches.
        memo = {}
        domains = []
        for chain, (members, _) in enumerate(traced):
            roots = {clock_root(netlist, cells, netlist.instances[flop][1].get("CLK"), memo) for flop in members}
            domains.append(roots)
            record(len(roots) == 1 and roots <= {"core", "dma"},
                   f"chain {chain} clock domain: {', '.join(sorted(roots))}")
        dma_chains = [chain for chain, roots in enumerate(domains) if roots == {"dma"}]
        record(len(dma_chains) > 0, f"DMA domain on its own chains: {dma_chains}")

        for chain, (members, _) in enumerate(traced):
            limit = CHAIN_LIMIT if domains[chain] == {"dma"} else CORE_CHAIN_LIMIT
            record(len(members) <= limit, f"chain {chain} length {len(members)}, limit {limit}")

        # Shift a random pattern through every chain at once and find it at each output.
        longest = max(len(members) for members, _ in traced)
        cycles = longest + EXTRA_CYCLES
        shifted_in, shifted_out = simulate(netlist_path, models_path, work, chains, cycles,
                                           options.seed, options.threads)
        for chain, (members, inversions) in enumerate(traced):
            delay, inversion = measured_delay(shifted_in, shifted_out, chain, cycles - EXTRA_CYCLES // 2)
            passed = delay == len(members) and inversion == inversions % 2
            found = "not found" if delay is None else \
                f"after {delay} cycles, {'inverted' if inversion else 'true'}"
            record(passed, f"chain {chain} shift: pattern {found}, expected after {len(members)}")
    except (CheckFailed, OSError, subprocess.TimeoutExpired) as error:
        record(False, str(error))

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

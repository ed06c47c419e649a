#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_modes import layout_revision  # noqa: E402

UNIT_SUM_TOLERANCE_PCT = 0.5
ANNOTATED_MIN_PCT = 95.0       # the sign-off power check's bar for annotated pins
SIGNOFF_TOLERANCE_PCT = 5.0    # as the calibration of power-modes against the record

# UNITS
# Registers and the cells that the RTL places by name carry their hierarchical path. The
# logic that synthesis made has bare numbers for names, and the cells that the flow added
# have names of its own.
NUM_BANKS = 8
BANK_UNITS = [(re.compile(rf"g_bank\[{bank}\]\.u_bank\.u_sweeper\."), f"bank {bank} sweeper")
              for bank in range(NUM_BANKS)] + \
             [(re.compile(rf"g_bank\[{bank}\]\.u_bank\."), f"bank {bank} slice") for bank in range(NUM_BANKS)]
NAMED_UNITS = BANK_UNITS + [
    (re.compile(r"u_input\."), "input stage"),
    (re.compile(r"u_issue\."), "issue stage"),
    (re.compile(r"u_select\."), "select stage"),
    (re.compile(r"u_accumulate\."), "accumulate stage"),
    (re.compile(r"u_return\."), "return stage"),
    (re.compile(r"u_timeout_queue\."), "timeout queue"),
    (re.compile(r"u_eviction_queue\."), "eviction queue"),
    (re.compile(r"u_fifo\."), "FIFO"),
    (re.compile(r"u_stream\."), "stream output"),
    (re.compile(r"u_arbiter\."), "record arbiter"),
    (re.compile(r"u_sweep_timer\."), "sweep timer"),
    (re.compile(r"u_config\."), "configuration"),
    (re.compile(r"u_clock_reset\."), "clock switch and reset"),
    (re.compile(r"(clkbuf_|clkload|clknet_|clock_port_buffer_|clock_root_driver|macro_clock)"), "clock tree"),
    (re.compile(r"spare_"), "spare cells"),
]
FLOW_INSERTED = "flow-inserted"
REST = "the rest"
UNIT_ORDER = [unit for bank in range(NUM_BANKS) for unit in (f"bank {bank} slice", f"bank {bank} sweeper")] + \
    [unit for _, unit in NAMED_UNITS[2 * NUM_BANKS:]] + [FLOW_INSERTED, REST]

SYNTHESIS_CELL = re.compile(r"_\d+_(_\d+)?")
FLOW_CELL = re.compile(r"(rebuffer|hold|input|output|split|wire|max_cap|fanout|scan_out_buffer_)\d+")
PORT_UNITS = [(re.compile(r"record_t(data|valid)(\[\d+\])?"), "stream output"),
              (re.compile(r"record_tready"), "stream output"),
              (re.compile(r"match_(valid|type|data)(\[\d+\])?"), "input stage")]

# REGISTER GROUPS
# The gating plan of release 1.5: each group with the registers that its gate clocks. An
# enable is measured by the duty of the registers that hold its terms or follow them by one
# cycle. Where it is an OR of several, its duty lies between the largest of them and their
# sum. The configuration's write is an AND with in_valid, whose duty bounds it from above.
GROUPS = [
    ("bank", "read", "u_read_gate", ["read_row"], "or", ["bank.read_enable"]),
    ("bank", "data", "u_data_gate", ["data_stored", "data_syndrome", "data_parity_error"], "or", ["bank.read_done"]),
    ("bank", "write", "u_write_gate", ["write_row", "write_entry"], "or", ["bank.write_valid", "sweeper.decide_write"]),
    ("sweeper", "state and cursor", "u_state_gate", ["clearing", "cursor", "active", "pass_pending"], "or",
     ["sweeper.clearing", "sweeper.port_valid", "timer.pass_start"]),
    ("sweeper", "history", "u_history_gate", ["history_row"], "or",
     ["bank.read_update", "sweeper.history_valid[0]", "sweeper.history_valid[1]", "sweeper.history_valid[2]"]),
    ("sweeper", "pipeline front", "u_front_gate", ["port_cancel", "read_row", "read_cancel", "data_row", "data_cancel"],
     "or", ["sweeper.port_valid", "sweeper.port_valid", "sweeper.read_valid"]),
    ("sweeper", "pipeline check", "u_check_gate",
     ["check_row", "check_cancel", "check_entry", "check_corrected", "check_uncorrectable"], "or",
     ["sweeper.data_valid"]),
    ("sweeper", "pipeline decide", "u_decide_gate",
     ["decide_row", "decide_entry", "decide_error", "decide_age", "decide_counts"], "or", ["sweeper.check_valid"]),
    ("config", "configuration", "u_config_gate", ["first_config", "stage_id", "sweep_period", "age_limit"], "at most",
     ["input.in_valid"]),
]
REGISTER_NAME = re.compile(r"(?:g_bank\[(\d+)\]\.u_bank\.(u_sweeper\.)?|(u_config\.)|(u_sweep_timer\.))"
                           r"(\w+)((?:\[\d+\])*)\$")


class CheckFailed(Exception):
    pass


# INPUTS
def read_table(path, columns, numeric):
    if not path.is_file():
        raise CheckFailed(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckFailed(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckFailed(f"{path} line {number}: unparsed: {line}")
        row = dict(zip(columns, fields))
        try:
            for column in numeric:
                row[column] = float(row[column])
        except ValueError:
            raise CheckFailed(f"{path} line {number}: unparsed number: {line}") from None
        rows.append(row)
    if not rows:
        raise CheckFailed(f"{path}: no rows")
    return rows


def read_design_report(path):
    if not path.is_file():
        raise CheckFailed(f"no power report {path}")
    try:
        report = json.loads(path.read_text())
        return {group: {key: float(report[group][key]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
                for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{path}: unparsed power report ({error})") from None


def read_signoff(path):
    if not path.is_file():
        raise CheckFailed(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"].get("power")
        if power is None:
            raise CheckFailed(f"{path}: no power check")
        if power["status"] != "pass":
            raise CheckFailed(f"{path}: the power check did not pass ({power['status']})")
        keys = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
        return {key: float(report["figures"][key]) for key in keys}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckFailed(f"{path}: unparsed sign-off report ({error})") from None


def read_annotation(path):
    if not path.is_file():
        raise CheckFailed(f"no log {path}")
    text = path.read_text()
    stop = re.search(r"^(BREAKDOWN no .*|Error.*)$", text, re.M)
    if stop:
        raise CheckFailed(f"{path}: {stop.group(1)}")
    if not re.search(r"^BREAKDOWN \d+ instances, \d+ registers$", text, re.M):
        raise CheckFailed(f"{path}: the script did not finish")
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing:
        raise CheckFailed(f"{path}: no activity annotation lines")
    return int(annotated.group(1)), int(missing.group(1))


# ATTRIBUTION
def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        if pattern.match(name):
            return unit
    return None


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.fullmatch(name):
            return unit
    return None


def spread(start, edges, memo):
    """Share of each unit in what start leads to, over the graph that edges gives."""
    open_nodes = set()
    stack = [(start, False)]
    while stack:
        node, expanded = stack.pop()
        if node in memo:
            continue
        if not expanded:
            open_nodes.add(node)
            stack.append((node, True))
            stack.extend((target, False) for kind, target in edges(node)
                         if kind == "cell" and target not in memo and target not in open_nodes)
            continue
        shares = Counter()
        counted = 0
        for kind, target in edges(node):
            part = {target: 1.0} if kind == "unit" else memo.get(target)
            if part:
                shares.update(part)
                counted += 1
        memo[node] = {unit: share / counted for unit, share in shares.items()} if counted else {}
        open_nodes.discard(node)
    return memo[start]


def attribute(instances, pins):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for row in pins:
        instance, direction, net = row["instance"], row["direction"], row["net"]
        if instance == "-":
            if direction == "input":
                drivers[net].append(("port", row["pin"]))
            else:
                loads[net].append(("port", row["pin"]))
            continue
        if direction == "output":
            drivers[net].append(("cell", instance))
            outputs[instance].append(net)
        else:
            loads[net].append(("cell", instance))
            inputs[instance].append(net)

    # Cells that the flow added keep their own group unless a net they drive is named for a unit.
    fixed = {}
    for name in instances:
        unit = named_unit(name)
        if unit is None and FLOW_CELL.fullmatch(name):
            unit = next((named_unit(net) for net in outputs[name] if named_unit(net)), FLOW_INSERTED)
        if unit is None and not SYNTHESIS_CELL.fullmatch(name):
            unit = REST
        if unit is not None:
            fixed[name] = unit

    def edges(neighbours, ends):
        def walk(name):
            for net in neighbours[name]:
                for kind, other in ends[net]:
                    if kind == "port":
                        unit = port_unit(other)
                        if unit:
                            yield "unit", unit
                    elif other in fixed and fixed[other] != FLOW_INSERTED:
                        yield "unit", fixed[other]
                    else:
                        yield "cell", other
        return walk

    forward = edges(outputs, loads)
    backward = edges(inputs, drivers)
    forward_memo = {}
    backward_memo = {}
    shares = {}
    for name in instances:
        if name in fixed:
            shares[name] = ({fixed[name]: 1.0}, False)
            continue
        part = spread(name, forward, forward_memo) or spread(name, backward, backward_memo)
        shares[name] = (part or {REST: 1.0}, True)
    flow_spread = Counter()
    for name, unit in fixed.items():
        if unit == FLOW_INSERTED:
            for target, share in (spread(name, forward, forward_memo) or {REST: 1.0}).items():
                flow_spread[target] += share * instances[name]["total"]
    return shares, flow_spread


# REPORT
def mw(value):
    return f"{value:.3f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title]
    for number, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines + [""]


def duty_of(registers, name_pattern):
    values = [1.0 - row["output_duty"] if row["output_pin"] == "QN" else row["output_duty"]
              for name, row in registers.items() if name_pattern.fullmatch(name)]
    if not values:
        raise CheckFailed(f"no register for an enable: {name_pattern.pattern}")
    return sum(values) / len(values)


def enable_duty(registers, kind, terms, bank):
    duties = []
    for term in terms:
        scope, register = term.split(".", 1)
        prefix = {"bank": rf"g_bank\[{bank}\]\.u_bank\.", "sweeper": rf"g_bank\[{bank}\]\.u_bank\.u_sweeper\.",
                  "timer": r"u_sweep_timer\.", "input": r"u_input\."}[scope]
        duties.append(duty_of(registers, re.compile(prefix + re.escape(register) + r"\$.*")))
    if kind == "at most":
        return 0.0, min(duties)
    return max(duties), min(1.0, sum(duties))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of the sign-off power check")
    parser.add_argument("--signoff-instances", type=Path, help="its table of instances, grouped alike")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", type=Path, required=True, help="hashes of the netlist and parasitics of the run")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.layout.is_file():
            raise CheckFailed(f"no layout hashes {args.layout}")
        layout = [line.split() for line in args.layout.read_text().splitlines()]
        if not layout or any(len(fields) != 2 for fields in layout):
            raise CheckFailed(f"{args.layout}: unparsed")
        annotated, unannotated = read_annotation(args.work / "power.log")
        if annotated < (annotated + unannotated) * ANNOTATED_MIN_PCT / 100:
            raise CheckFailed(f"only {annotated} of {annotated + unannotated} pins took activity from the run")
        design = read_design_report(args.work / "design.json")
        instance_rows = read_table(args.work / "instances.tsv",
                                   ["instance", "cell", "class", "internal_w", "switching_w", "leakage_w"],
                                   ["internal_w", "switching_w", "leakage_w"])
        pins = read_table(args.work / "pins.tsv", ["instance", "pin", "direction", "net"], [])
        register_rows = read_table(args.work / "registers.tsv",
                                   ["instance", "clock_density", "output_pin", "output_density", "output_duty",
                                    "pin_load_w"],
                                   ["clock_density", "output_density", "output_duty", "pin_load_w"])
        clock_rows = read_table(args.work / "clock_pins.tsv", ["instance", "clock_internal_w"], ["clock_internal_w"])
        signoff = read_signoff(args.signoff)

        instances = {}
        for row in instance_rows:
            if row["class"] not in ("clock", "sequential", "combinational", "macro"):
                raise CheckFailed(f"unknown class {row['class']} of {row['instance']}")
            instances[row["instance"]] = {
                "cell": row["cell"], "class": row["class"], "internal": row["internal_w"] * 1e3,
                "switching": row["switching_w"] * 1e3, "leakage": row["leakage_w"] * 1e3,
                "total": (row["internal_w"] + row["switching_w"] + row["leakage_w"]) * 1e3}
        registers = {row["instance"]: row for row in register_rows}
        for row in clock_rows:
            if row["instance"] not in registers:
                raise CheckFailed(f"clock pin power of {row['instance']}, which is no register")
            registers[row["instance"]]["clock_internal"] = row["clock_internal_w"] * 1e3
        sequential = {name for name, cell in instances.items() if cell["class"] == "sequential"}
        if set(registers) != sequential or any("clock_internal" not in row for row in registers.values()):
            raise CheckFailed("the register tables do not cover exactly the sequential cells")
        for name, row in registers.items():
            row["pin_load"] = row["pin_load_w"] * 1e3
            row["clock_pin"] = row["clock_internal"] + row["pin_load"]
            row["data_internal"] = instances[name]["internal"] - row["clock_internal"]
            if row["data_internal"] < -0.01 * instances[name]["internal"]:
                raise CheckFailed(f"{name} takes more internal power at its clock pin alone than in the run")
        if sum(row["data_internal"] for row in registers.values()) <= 0.0:
            raise CheckFailed("the clock-only pass left the registers' internal power as it was")

        # TOTALS AND CLASSES
        failures = []
        total = design["Total"]["total"]
        instance_sum = sum(cell["total"] for cell in instances.values())
        if abs(instance_sum - total) > total * UNIT_SUM_TOLERANCE_PCT / 100:
            failures.append(f"instances sum to {instance_sum:.4f} mW against the report's {total:.4f} mW")
        class_groups = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational",
                        "macro": "Macro"}
        by_class = defaultdict(Counter)
        for cell in instances.values():
            by_class[cell["class"]].update({key: cell[key] for key in ("internal", "switching", "leakage", "total")})
            by_class[cell["class"]]["cells"] += 1
        for cell_class, group in class_groups.items():
            expected = design[group]["total"]
            if abs(by_class[cell_class]["total"] - expected) > max(total * UNIT_SUM_TOLERANCE_PCT / 100, 1e-9):
                failures.append(f"class {cell_class} sums to {by_class[cell_class]['total']:.4f} mW against "
                                f"the report's {group} {expected:.4f} mW")

        # UNITS
        shares, flow_spread = attribute(instances, pins)
        units = defaultdict(Counter)
        for name, cell in instances.items():
            part, by_connection = shares[name]
            for unit, share in part.items():
                for key in ("internal", "switching", "leakage", "total"):
                    units[unit][key] += cell[key] * share
                if by_connection:
                    units[unit]["connected"] += cell["total"] * share
                if name in registers:
                    units[unit]["flops"] += share
                    units[unit]["clock_pin"] += registers[name]["clock_pin"] * share
                    units[unit]["clock_internal"] += registers[name]["clock_internal"] * share
                if cell["class"] == "clock" and cell["cell"].startswith("ICG"):
                    units[unit]["gates"] += share
        unknown = set(units) - set(UNIT_ORDER)
        if unknown:
            failures.append(f"units outside the list: {', '.join(sorted(unknown))}")
        unit_sum = sum(unit["total"] for unit in units.values())
        unit_difference = (unit_sum - total) / total * 100
        if abs(unit_difference) > UNIT_SUM_TOLERANCE_PCT:
            failures.append(f"units sum to {unit_sum:.4f} mW, {unit_difference:+.2f}% from the total {total:.4f} mW")

        signoff_units = None
        if args.signoff_instances:
            signoff_rows = read_table(args.signoff_instances,
                                      ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                                      ["internal_w", "switching_w", "leakage_w", "total_w"])
            signoff_units = Counter()
            strangers = 0
            for row in signoff_rows:
                if row["instance"] in instances:
                    if instances[row["instance"]]["class"] == "macro":
                        continue
                    for unit, share in shares[row["instance"]][0].items():
                        signoff_units[unit] += row["total_w"] * 1e3 * share
                elif row["total_w"] != 0.0:
                    signoff_units[REST] += row["total_w"] * 1e3
                    strangers += 1
            if strangers:
                failures.append(f"{strangers} instances with power in the sign-off table are not in the netlist")
    except CheckFailed as error:
        print(f"power-breakdown FAIL: {error}")
        return 1

    # REPORT
    signoff_logic = signoff["power_mw"] - signoff["macro_power_mw"] - signoff["pad_power_mw"]
    lines = [f"Power of the logic by unit and by class, {args.run}", ""]
    lines.append(f"Repository at {layout_revision()}. Layout files (sha256):")
    lines += [f"  {path} {digest[:16]}" for digest, path in layout]
    lines.append(f"Pins annotated from the run: {annotated} ({unannotated} left to propagation).")
    lines.append("")

    header = ["unit", "flops", "gates", "total", "share %", "internal", "switching", "leakage", "by connection",
              "clock pins"]
    if signoff_units is not None:
        header.append("sign-off")
    rows = []
    for unit in UNIT_ORDER + ["sum"]:
        figures = units.get(unit, Counter()) if unit != "sum" else sum(units.values(), Counter())
        row = [unit, f"{figures['flops']:.0f}", f"{figures['gates']:.0f}", mw(figures["total"]),
               f"{figures['total'] / total * 100:.1f}", mw(figures["internal"]), mw(figures["switching"]),
               mw(figures["leakage"]), mw(figures["connected"]), mw(figures["clock_internal"])]
        if signoff_units is not None:
            row.append(mw(signoff_units[unit] if unit != "sum" else sum(signoff_units.values())))
        rows.append(row)
    lines += table("By unit, mW (flops and clock gates are counted by name, logic without a name is shared by "
                   "connection, clock pins is the registers' internal power at their clock pins)", header, rows)
    lines.append(f"Unit sum {unit_sum:.4f} mW against the total {total:.4f} mW, {unit_difference:+.3f}% "
                 f"(limit {UNIT_SUM_TOLERANCE_PCT}%).")
    lines.append("Flow-inserted cells by where they lead, mW: " + ", ".join(
        f"{unit} {value:.3f}" for unit, value in flow_spread.most_common(6)))
    lines.append("")

    registers_total = Counter()
    for row in registers.values():
        registers_total.update({"clock_internal": row["clock_internal"], "data_internal": row["data_internal"],
                                "pin_load": row["pin_load"]})
    rows = []
    names = {"clock": "clock tree (buffers, inverters, gates, switch)", "sequential": "registers",
             "combinational": "combinational", "macro": "register files (Liberty copy)"}
    for cell_class in ("clock", "sequential", "combinational", "macro"):
        figures = by_class[cell_class]
        rows.append([names[cell_class], f"{figures['cells']:.0f}", mw(figures["internal"]), mw(figures["switching"]),
                     mw(figures["leakage"]), mw(figures["total"])])
        if cell_class == "clock":
            parts = Counter()
            for name, cell in instances.items():
                if cell["class"] == "clock":
                    part = "clock gates" if cell["cell"].startswith("ICG") else \
                        "clock switch and muxes" if name.startswith("u_clock_reset.") else "buffers, inverters, drivers"
                    parts[part] += cell["total"]
            for part in ("buffers, inverters, drivers", "clock gates", "clock switch and muxes"):
                rows.append([f"  {part}", "", "", "", "", mw(parts[part])])
        if cell_class == "sequential":
            rows.append(["  internal at the clock pins", "", mw(registers_total["clock_internal"]), "", "", ""])
            rows.append(["  internal with data", "", mw(registers_total["data_internal"]), "", "", ""])
    rows.append(["total", f"{len(instances)}", mw(design["Total"]["internal"]), mw(design["Total"]["switching"]),
                 mw(design["Total"]["leakage"]), mw(total)])
    lines += table("By class, mW", ["class", "cells", "internal", "switching", "leakage", "total"], rows)
    lines.append(f"Register clock pins: {registers_total['clock_internal'] + registers_total['pin_load']:.3f} mW, "
                 f"of which {registers_total['clock_internal']:.3f} mW internal and "
                 f"{registers_total['pin_load']:.3f} mW to charge the pins, inside the clock tree's switching.")
    lines.append("")

    rows = []
    for key, group in (("power_mw", None), ("macro_power_mw", None), (None, "Total"), ("clock_power_mw", "Clock"),
                       ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                       ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage")):
        if key == "power_mw":
            rows.append(["total with register files", "", mw(signoff["power_mw"]), ""])
            continue
        if key == "macro_power_mw":
            rows.append(["register files", "", mw(signoff["macro_power_mw"]), ""])
            continue
        if key is None:
            here, theirs, label = total, signoff_logic, "logic"
        elif group in ("internal", "switching", "leakage"):
            here, theirs, label = design["Total"][group], signoff[key], f"logic {group}"
        else:
            here, theirs, label = design[group]["total"], signoff[key], group.lower()
        rows.append([label, mw(here), mw(theirs), f"{(here - theirs) / theirs * 100:+.1f}"])
    lines += table("Against the sign-off's own power check, mW", ["figure", "here", "sign-off", "difference %"], rows)
    logic_difference = (total - signoff_logic) / signoff_logic * 100
    lines.append(f"Logic {total:.3f} mW here, {signoff_logic:.3f} mW by the sign-off "
                 f"({signoff['power_mw']:.3f} less {signoff['macro_power_mw']:.3f} of register files), "
                 f"{logic_difference:+.2f}% (limit {SIGNOFF_TOLERANCE_PCT}%).")
    lines.append("")
    if abs(logic_difference) > SIGNOFF_TOLERANCE_PCT:
        failures.append(f"logic differs from the sign-off's by {logic_difference:+.2f}%")

    # BANKS
    # The pin load is the clock tree's switching that charges the registers' clock pins, so it
    # lies outside the bank's own power.
    rows = []
    for bank in range(NUM_BANKS):
        slice_unit, sweeper_unit = units[f"bank {bank} slice"], units[f"bank {bank} sweeper"]
        power = slice_unit["total"] + sweeper_unit["total"]
        internal = slice_unit["clock_internal"] + sweeper_unit["clock_internal"]
        load = slice_unit["clock_pin"] + sweeper_unit["clock_pin"] - internal
        rows.append([f"bank {bank}", f"{slice_unit['flops'] + sweeper_unit['flops']:.0f}", mw(power), mw(internal),
                     f"{internal / power * 100:.1f}", mw(load), mw(internal + load)])
    lines += table("Bank slices with their sweepers, register clock pins, mW",
                   ["bank", "flops", "power", "clock pins", "share %", "pin load", "pins with load"], rows)

    # GROUPS
    rows = []
    grouped = set()
    period_s = args.period_ns * 1e-9
    for scope, label, gate, names_in_group, kind, terms in GROUPS:
        members = []
        for name, row in registers.items():
            match = REGISTER_NAME.match(name)
            if not match or match.group(5) not in names_in_group:
                continue
            in_sweeper = match.group(1) is not None and match.group(2) is not None
            in_bank = match.group(1) is not None and match.group(2) is None
            if (scope, in_bank, in_sweeper, match.group(3) is not None) in (
                    ("bank", True, False, False), ("sweeper", False, True, False), ("config", False, False, True)):
                members.append((name, match.group(1)))
        if not members:
            failures.append(f"no register of group {label}")
            continue
        grouped.update(name for name, _ in members)
        clock_pin = sum(registers[name]["clock_pin"] for name, _ in members)
        data = sum(instances[name]["total"] - registers[name]["clock_internal"] for name, _ in members)
        toggles = sum(registers[name]["output_density"] * period_s for name, _ in members) / len(members)
        low_saving = high_saving = 0.0
        low_duty = high_duty = 0.0
        banks = sorted({bank for _, bank in members})
        for bank in banks:
            low, high = enable_duty(registers, kind, terms, bank)
            bank_pins = sum(registers[name]["clock_pin"] for name, member_bank in members if member_bank == bank)
            low_saving += bank_pins * (1 - high)
            high_saving += bank_pins * (1 - low)
            low_duty += low / len(banks)
            high_duty += high / len(banks)
        duty = f"{low_duty * 100:.1f}" if abs(high_duty - low_duty) < 5e-4 else \
            f"{low_duty * 100:.1f}-{high_duty * 100:.1f}"
        saving = mw(low_saving) if abs(high_saving - low_saving) < 5e-4 else f"{low_saving:.3f}-{high_saving:.3f}"
        rows.append([label, gate, len(members), mw(clock_pin), mw(data), f"{toggles * 100:.2f}", duty, saving])
    lines += table("Register groups of the gating plan, all banks, mW (clock pins with their load, data is the "
                   "rest of the registers' power, saving is the clock pins' power in the cycles the enable is low)",
                   ["group", "gate", "flops", "clock pins", "data", "toggles/cycle %", "enable %", "saving"], rows)
    rest = [name for name in registers if name not in grouped]
    banks_rest = [name for name in rest if name.startswith("g_bank[")]
    lines.append(f"Registers outside the groups: {len(rest)}, with "
                 f"{sum(registers[name]['clock_pin'] for name in rest):.3f} mW at their clock pins. Of these, "
                 f"{len(banks_rest)} are in the bank slices and sweepers, with "
                 f"{sum(registers[name]['clock_pin'] for name in banks_rest):.3f} mW.")
    lines.append("")

    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"power-breakdown {'FAIL' if failures else 'PASS'}, report in {args.report}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

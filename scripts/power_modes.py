#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import measured_delay  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
ANNOTATED_MIN_PCT = 95.0       # the sign-off power check's bar for annotated pins
RECORD_TOLERANCE_PCT = 5.0
CLOCK_TOLERANCE_PCT = 1.0

# Register file power, *Specification*, section *Power*: 3 mW a macro at 1.125 GHz with
# both ports active every cycle.
MACRO_MW = 3.0
MACRO_GHZ = 1.125


class CheckFailed(Exception):
    pass


# STA LOG
def read_power_log(path):
    if not path.is_file():
        raise CheckFailed(f"no power report {path}")
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("POWER no activity file"):
            raise CheckFailed(line[len("POWER "):])
        if line.startswith("Error"):
            raise CheckFailed(f"{path}: {line}")

    def block(name):
        try:
            start = lines.index(f"POWER {name} begin")
            end = lines.index(f"POWER {name} end", start)
        except ValueError:
            raise CheckFailed(f"{path}: no {name} section") from None
        return lines[start + 1:end]

    annotation = {}
    for line in block("annotation"):
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            raise CheckFailed(f"{path}: unparsed annotation line: {line}")
        annotation[match.group(1)] = int(match.group(2))
    if "vcd" not in annotation:
        raise CheckFailed(f"{path}: no pin is annotated from the VCD")

    try:
        power = json.loads("\n".join(block("report")))
        total = {key: float(power["Total"][key]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckFailed(f"{path}: unparsed power report ({error})") from None

    macros = None
    pins = {}
    unannotated_drivers = None
    for line in lines:
        fields = line.split()
        if line.startswith("POWER macros "):
            macros = int(fields[2])
        elif line.startswith("POWER pin "):
            if len(fields) != 6:
                raise CheckFailed(f"{path}: unparsed pin line: {line}")
            pins[fields[2]] = (int(fields[3]), float(fields[4]), float(fields[5]))
        elif re.fullmatch(r"Found \d+ unannotated drivers\.", line):
            unannotated_drivers = int(fields[1])
    if macros is None or unannotated_drivers is None:
        raise CheckFailed(f"{path}: no macro count or parasitic annotation line")
    if macros and set(pins) != {"rclk", "wclk", "ren_in", "wen_in"}:
        raise CheckFailed(f"{path}: register file pins missing")
    return annotation, total, macros, pins, unannotated_drivers


# SIMULATION LOGS
def check_bench(run):
    status = (run / "simulation.status").read_text().strip() if (run / "simulation.status").is_file() else None
    if status != "0":
        raise CheckFailed(f"{run.name}: simulation exit status {status}")
    log = (run / "simulation.log").read_text()
    if "BENCH FAIL" in log or not re.search(r"^BENCH PASS$", log, re.M):
        raise CheckFailed(f"{run.name}: the testbench did not pass, see {run / 'simulation.log'}")
    return "testbench passed"


def check_shift(run, chain_file):
    status = (run / "simulation.status").read_text().strip() if (run / "simulation.status").is_file() else None
    if status != "0":
        raise CheckFailed(f"{run.name}: simulation exit status {status}")
    shifted_in = []
    shifted_out = []
    for line in (run / "simulation.log").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "SHIFT":
            if len(fields) != 4 or int(fields[1]) != len(shifted_in):
                raise CheckFailed(f"{run.name}: unparsed shift line: {line}")
            try:
                shifted_out.append(int(fields[2], 16))
                shifted_in.append(int(fields[3], 16))
            except ValueError:
                raise CheckFailed(f"{run.name}: unknown bits at cycle {fields[1]}: {line}") from None
    lengths = Counter(int(line.split()[0]) for line in chain_file.read_text().splitlines() if line.strip())
    if not lengths or len(shifted_in) <= max(lengths.values()):
        raise CheckFailed(f"{run.name}: {len(shifted_in)} shift cycles for chains of up to "
                          f"{max(lengths.values(), default=0)} flops")

    # The random data must come out of every chain after as many cycles as it has flops.
    for chain, length in sorted(lengths.items()):
        delay, _ = measured_delay(shifted_in, shifted_out, chain, len(shifted_in) - 1)
        if delay != length:
            raise CheckFailed(f"{run.name}: chain {chain} of {length} flops gave its data after {delay} cycles")
    return f"{len(shifted_in)} cycles, data through all {len(lengths)} chains"


# RECORD
def record_logic_mw(path, name, macros, macro_mw):
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == name and row[1] == "power_mw":
                return float(row[2]) - macros * macro_mw
    raise CheckFailed(f"no power_mw of {name} in {path}")


def layout_revision():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changes else "")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--record-name", default="flow_counter")
    parser.add_argument("--record-macro-mw", type=float, default=MACRO_MW,
                        help="power of one register file in the record's total, as the limits give it")
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "PERIOD_NS", "RUN"))
    options = parser.parse_args()

    work = Path(options.work)
    failures = []
    rows = []
    notes = []
    for name, period, run_text in options.mode:
        run = work / name
        period_ns = float(period)
        try:
            vcd = run / "activity.vcd"
            if not vcd.is_file() or vcd.stat().st_size == 0:
                raise CheckFailed(f"{name}: activity file {vcd} is missing or empty")
            if name == "scan_shift":
                simulation = check_shift(run, Path(options.chain_file))
            else:
                simulation = check_bench(run)
            annotation, total, macros, pins, unannotated_drivers = read_power_log(run / "power.log")

            annotated_pct = 100.0 * annotation["vcd"] / sum(annotation.values())
            if annotated_pct < ANNOTATED_MIN_PCT:
                raise CheckFailed(f"{name}: {annotated_pct:.1f}% of pins annotated from the run, "
                                  f"{ANNOTATED_MIN_PCT:.0f}% needed")
            parts = total["internal"] + total["switching"] + total["leakage"]
            if abs(parts - total["total"]) > 0.001 * total["total"] + 1e-6:
                raise CheckFailed(f"{name}: power groups add up to {parts:.4f} mW, total {total['total']:.4f} mW")

            # The register files' clock pins show the core clock that the run had.
            clock_ghz = pins["rclk"][1] / 2.0 / 1e9 if macros else None
            expected_ghz = 1.0 / period_ns
            if clock_ghz is None or abs(clock_ghz / expected_ghz - 1.0) * 100.0 > CLOCK_TOLERANCE_PCT:
                raise CheckFailed(f"{name}: register file clock at {clock_ghz} GHz, {expected_ghz:.4f} GHz expected")

            macro_mw = macros * MACRO_MW * expected_ghz / MACRO_GHZ
            rows.append({
                "mode": name, "run": run_text, "simulation": simulation, "logic": total, "macro_mw": macro_mw,
                "macros": macros, "annotated_pct": annotated_pct, "annotated": annotation["vcd"],
                "pins": sum(annotation.values()), "clock_ghz": clock_ghz, "macro_pins": pins,
                "unannotated_drivers": unannotated_drivers,
            })
            print(f"{name:<11} total {total['total'] + macro_mw:6.2f} mW  logic {total['total']:5.2f} "
                  f"(internal {total['internal']:.2f}, switching {total['switching']:.2f}, "
                  f"leakage {total['leakage']:.3f})  register files {macro_mw:5.2f} (estimate)  "
                  f"pins annotated {annotated_pct:.1f}%  core clock {clock_ghz:.4f} GHz")
        except (CheckFailed, OSError, ValueError) as error:
            failures.append(str(error))
            print(f"{name:<11} FAIL {error}")

    # CALIBRATION
    # func_high repeats the sign-off power check's workload, so its logic power must agree
    # with the record run's.
    high = next((row for row in rows if row["mode"] == "func_high"), None)
    if high is not None:
        try:
            record = record_logic_mw(options.record, options.record_name, high["macros"], options.record_macro_mw)
            difference = 100.0 * (high["logic"]["total"] / record - 1.0)
            line = (f"func_high logic {high['logic']['total']:.2f} mW against {record:.2f} mW of the sign-off "
                    f"record ({options.record}), {difference:+.1f}%, tolerance {RECORD_TOLERANCE_PCT:.0f}%")
            notes.append(line)
            print(f"calibration {line}")
            if abs(difference) > RECORD_TOLERANCE_PCT:
                failures.append(f"calibration: {line}")
        except (CheckFailed, OSError, ValueError) as error:
            failures.append(f"calibration: {error}")
            print(f"calibration FAIL {error}")

    write_report(Path(options.report), work, rows, notes, failures)
    if failures:
        print(f"power-modes FAIL: {len(failures)} of {len(options.mode) + (high is not None)} items")
        return 1
    print(f"power-modes PASS, report in {options.report}")
    return 0


# REPORT
def write_report(path, work, rows, notes, failures):
    layout = (work / "layout.sha").read_text().split() if (work / "layout.sha").is_file() else []
    lines = ["Power per mode at TT", "",
             f"Repository at {layout_revision()}. Layout files (sha256):"]
    lines += [f"  {layout[index + 1]} {layout[index][:16]}" for index in range(0, len(layout) - 1, 2)]
    lines += ["", f"{'mode':<11} {'total':>7} {'logic':>7} {'internal':>9} {'switching':>10} {'leakage':>8} "
              f"{'reg files':>10}   mW"]
    for row in rows:
        logic = row["logic"]
        lines.append(f"{row['mode']:<11} {logic['total'] + row['macro_mw']:7.2f} {logic['total']:7.2f} "
                     f"{logic['internal']:9.2f} {logic['switching']:10.2f} {logic['leakage']:8.3f} "
                     f"{row['macro_mw']:10.2f}")
    lines += ["", "Runs"]
    for row in rows:
        lines.append(f"  {row['mode']}: {row['run']}; {row['simulation']}; {row['annotated']} of {row['pins']} "
                     f"pins annotated ({row['annotated_pct']:.1f}%, at least {ANNOTATED_MIN_PCT:.0f}%); "
                     f"{row['unannotated_drivers']} drivers without parasitics")
    lines += ["", "Register file pins, mean over the macros (toggles per ns, share of time high)"]
    for row in rows:
        text = ", ".join(f"{pin} {density / 1e9:.4f} {duty:.3f}" for pin, (_, density, duty) in row["macro_pins"].items())
        lines.append(f"  {row['mode']}: {text}")
    lines += ["", f"Register files are an estimate: {MACRO_MW} mW a macro at {MACRO_GHZ} GHz, scaled by the "
              "core clock of the mode, with the power of the Liberty copy set to zero."]
    lines += [""] + notes
    if failures:
        lines += ["", "Failed"] + [f"  {failure}" for failure in failures]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

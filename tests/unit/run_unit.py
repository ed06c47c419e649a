#!/usr/bin/env python3

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

BENCHES = {
    "fifo_tb": {
        "files": ["rtl/flow_counter_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_cell.sv",
                  "rtl/reset_sync.sv", "rtl/async_fifo.sv", "rtl/stream_output.sv"],
        "modes": [[], ["+core_low"]],
    },
    "switch_tb": {
        "files": ["rtl/clock_gate.sv", "rtl/clock_mux.sv", "rtl/sync_cell.sv",
                  "rtl/reset_sync.sv", "rtl/clock_switch.sv", "rtl/clock_reset.sv"],
        "modes": [[]],
    },
    "queue_tb": {
        "files": ["rtl/flow_counter_pkg.sv", "rtl/clock_gate.sv", "rtl/eviction_queue.sv",
                  "rtl/timeout_queue.sv", "rtl/record_arbiter.sv"],
        "modes": [[]],
        "parameters": [[], ["-GNUM_BANKS=6"], ["-GNUM_BANKS=10"]],
    },
}


def build(name, files, parameters, work):
    sources = [str(ROOT / path) for path in files]
    sources += [str(ROOT / "tb/models/kit_cells.sv"), str(ROOT / "tests/unit" / f"{name}.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", name,
               "-Mdir", str(work)] + parameters + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
    return result.returncode == 0


def run(name, mode, seed, work):
    # Random start values stand in for power-up, since pointers and the switch have no reset.
    command = [str(work / f"V{name}"), f"+seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"] + mode
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
    summary = [line for line in lines if line.startswith(("RESULT", "FIGURE", "ERROR"))]
    return passed, "\n".join(summary[:6])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--seeds", type=int, default=10)
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    for name, bench in BENCHES.items():
        for parameters in bench.get("parameters", [[]]):
            work = build_dir / "_".join([name] + [word.lstrip("-G") for word in parameters])
            if not build(name, bench["files"], parameters, work):
                print(f"FAIL {name} {' '.join(parameters)} build")
                failed += 1
                continue
            for mode in bench["modes"]:
                label = " ".join([name] + parameters + mode)
                for seed in range(1, arguments.seeds + 1):
                    ok, summary = run(name, mode, seed, work)
                    if ok:
                        passed += 1
                    else:
                        failed += 1
                        print(f"FAIL {label} seed {seed}\n{summary}")
                print(f"{label}: last run\n{summary}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

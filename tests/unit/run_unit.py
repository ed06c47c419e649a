#!/usr/bin/env python3

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

RTL = ["rtl/flow_counter_pkg.sv"] + sorted(
    str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv") if path.name != "flow_counter_pkg.sv")
KIT_CELLS = ["tb/models/kit_cells.sv"]
MODELS = ["tb/models/fakeregfile_128x64.sv"] + KIT_CELLS

BENCHES = {
    "secded_tb": {
        "files": ["rtl/flow_counter_pkg.sv", "rtl/secded_encode.sv", "rtl/secded_syndrome.sv",
                  "rtl/secded_decode.sv"],
        "seeds": 1,
    },
    "pipeline_tb": {
        "files": RTL + MODELS,
        "parameters": [["-GNUM_BANKS=10"], ["-GNUM_BANKS=8"], ["-GNUM_BANKS=6"]],
        "seeds": 2,
        "timeout": 600,
    },
    "fifo_tb": {
        "files": ["rtl/flow_counter_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_cell.sv",
                  "rtl/reset_sync.sv", "rtl/async_fifo.sv", "rtl/stream_output.sv"] + KIT_CELLS,
        "modes": [[], ["+core_low"]],
    },
    "switch_tb": {
        "files": ["rtl/clock_merge.sv", "rtl/clock_mux.sv", "rtl/sync_cell.sv", "rtl/switch_gate.sv",
                  "rtl/reset_sync.sv", "rtl/clock_switch.sv", "rtl/clock_reset.sv"] + KIT_CELLS,
    },
    "queue_tb": {
        "files": ["rtl/flow_counter_pkg.sv", "rtl/clock_gate.sv", "rtl/eviction_queue.sv",
                  "rtl/timeout_queue.sv", "rtl/record_arbiter.sv"] + KIT_CELLS,
        "parameters": [["-GNUM_BANKS=10"], ["-GNUM_BANKS=8"], ["-GNUM_BANKS=6"]],
    },
}

# A run passes on exit code 0 with one of these lines printed.
PASS_LINES = ("PASS", "TEST PASS")
SUMMARY_LINES = ("RESULT", "FIGURE", "ERROR", "FAIL", "TEST FAIL")


def build(name, files, parameters, work):
    sources = [str(ROOT / path) for path in files] + [str(ROOT / "tests/unit" / f"{name}.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", name,
               "-Mdir", str(work)] + parameters + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
    return result.returncode == 0


def run(name, mode, seed, work, timeout):
    # Random start values stand in for power-up, since pointers and the switch have no reset.
    command = [str(work / f"V{name}"), f"+seed={seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"] + mode
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(line.startswith(PASS_LINES) for line in lines)
    summary = [line for line in lines if line.startswith(SUMMARY_LINES + PASS_LINES)]
    if not passed and result.returncode != 0:
        summary += result.stderr.splitlines()[-3:]
    return passed, "\n".join(summary[:8])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--only", nargs="*", default=list(BENCHES), choices=list(BENCHES))
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for name in arguments.only:
        bench = BENCHES[name]
        seeds = min(bench.get("seeds", arguments.seeds), arguments.seeds)
        for parameters in bench.get("parameters", [[]]):
            work = build_dir / "_".join([name] + [word.lstrip("-G") for word in parameters])
            if not build(name, bench["files"], parameters, work):
                print(f"FAIL {name} {' '.join(parameters)} build")
                failed += 1
                continue
            for mode in bench.get("modes", [[]]):
                label = " ".join([name] + parameters + mode)
                for seed in range(1, seeds + 1):
                    ok, summary = run(name, mode, seed, work, bench.get("timeout", 120))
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

#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description="Run the bench's runs on two releases and compare their ports step by step.")
parser.add_argument("--reference-design", type=Path, required=True)
parser.add_argument("--design", type=Path, required=True)
parser.add_argument("--reference-binary", type=Path, required=True)
parser.add_argument("--binary", type=Path, required=True)
parser.add_argument("--probe", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--period-ns", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds per simulation")
parser.add_argument("--run", action="append", default=[], help="run such as 'test=random +seed=2', in place of the bench's list")
parser.add_argument("--expect-difference", metavar="PORT",
                    help="pass only if every run stops at its first difference, at PORT")
args = parser.parse_args()


def fail(message):
    sys.exit(f"lockstep_runs: {message}")


# PORTS
def top_ports(design_path):
    design = json.loads(design_path.read_text())
    for name in design["files"]:
        text = Path(name).read_text()
        header = re.search(rf"^\s*module\s+{design['top']}\b", text, re.M)
        if header:
            end = re.compile(r"\)\s*;").search(text, header.end())
            found = re.findall(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)",
                               text[header.end():end.end()])
            if not found:
                fail(f"no ports parsed for {design['top']} in {name}")
            return dict((port, direction) for direction, port in found)
    fail(f"top {design['top']} of {design_path} not found")


reference_ports = top_ports(args.reference_design)
ports = top_ports(args.design)
if ports != reference_ports:
    fail(f"the two tops differ in ports: {sorted(set(ports.items()) ^ set(reference_ports.items()))}")
probe_text = args.probe.read_text()
probe_ports = set(re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", probe_text, re.M))
compared = set(re.findall(r'differ\(sample, "(\w+)"', probe_text))
outputs = {port for port, direction in ports.items() if direction != "input"}
if probe_ports != set(ports) or compared != outputs:
    fail(f"probe ports {sorted(probe_ports)} comparing {sorted(compared)}, top ports {sorted(ports)} "
         f"with outputs {sorted(outputs)}")

# RUNS
# The list is taken from the bench's own script, by bash, up to its command-line override.
if args.run:
    runs = args.run
else:
    design = json.loads(args.design.read_text())
    bench_top = [Path(name) for name in design["bench"]["files"] if Path(name).name == "flow_counter_tb.sv"]
    if len(bench_top) != 1:
        fail(f"bench flow_counter_tb.sv not among the bench files of {args.design}")
    script = (bench_top[0].parent / "run_bench.sh").read_text()
    start = script.find("\nRUNS=(")
    stop = script.find("\nif [ $# -gt 0 ]")
    if start < 0 or stop < start:
        fail(f"run list of {bench_top[0].parent / 'run_bench.sh'} not found")
    listed = subprocess.run(["bash", "-c", script[start:stop] + '\nprintf "%s\\n" "${RUNS[@]}"'],
                            capture_output=True, text=True, check=True)
    runs = [line for line in listed.stdout.splitlines() if line.strip()]
    if not runs:
        fail("the bench's run list is empty")

trace_dir = args.out / "traces"
trace_dir.mkdir(parents=True, exist_ok=True)


def simulate(binary, run, log, mode, trace):
    command = [str(binary), *f"+{run}".split(), f"+period_ns={args.period_ns}", f"+lockstep_{mode}={trace}"]
    started = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = [line.rstrip("\n") for line in open(log, errors="replace") if not line.startswith("- ")]
    return status, lines, time.monotonic() - started


def first(lines, pattern):
    return next((line for line in lines if re.search(pattern, line)), None)


def judge(run):
    name = run.replace("+", "").replace(" ", ",").replace("=", "_")
    trace = trace_dir / f"{name}.trace"
    reference_log = args.out / f"{name}.reference.log"
    log = args.out / f"{name}.log"

    status, lines, reference_seconds = simulate(args.reference_binary, run, reference_log, "record", trace)
    recorded = first(lines, r"^LOCKSTEP recorded \d+ steps$")
    bench_fail = first(lines, "BENCH FAIL")
    if status != 0 or "BENCH PASS" not in lines or bench_fail or not recorded:
        return False, f"release 1.4 run: {bench_fail or f'exit {status}, no BENCH PASS or trace'} ({reference_log})"

    status, lines, seconds = simulate(args.binary, run, log, "check", trace)
    timing = f"{reference_seconds:.1f} s + {seconds:.1f} s"
    bench_fail = first(lines, "BENCH FAIL")
    if args.expect_difference:
        if status != 0 and bench_fail and f"lockstep port {args.expect_difference} differs" in bench_fail:
            return True, f"stopped as expected: {bench_fail}"
        return False, f"expected a stop at port {args.expect_difference}: exit {status}, {bench_fail or 'no BENCH FAIL'} ({log})"
    compared = first(lines, r"^LOCKSTEP \d+ steps compared, no difference$")
    if status == 0 and "BENCH PASS" in lines and not bench_fail and compared:
        trace.unlink()
        return True, f"{compared.split()[1]} steps, no difference ({timing})"
    return False, f"{bench_fail or f'exit {status}, no BENCH PASS or comparison'} ({log})"


passed = 0
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for run, (good, summary) in zip(runs, pool.map(judge, runs)):
        passed += good
        print(f"{'PASS' if good else 'FAIL'} {run}: {summary}", flush=True)
print(f"{len(runs)} runs: {passed} passed, {len(runs) - passed} failed")
sys.exit(0 if passed == len(runs) else 1)

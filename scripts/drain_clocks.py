#!/usr/bin/env python3
"""Run the all-idle drain of each bench over a list of clock sets and judge every run."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DRAIN = re.compile(r"every idle flow timed out within ([0-9.]+) passes")
COUNTS = re.compile(r"(\d+) words out, (\d+) timeouts, (\d+) sweeper errors, (\d+) flows checked exactly")
FAILURE = re.compile(r"^BENCH FAIL at \d+ ps: (.*)$")
BOUND_FAILURES = (
    re.compile(r"^\d+ idle flows sent no timeout in \d+ passes$"),
    re.compile(r"^the last idle flow timed out [0-9.]+ passes after the flows went idle, more than \d+$"),
)


def parse_bench(text):
    fields = text.split(",", 3)
    if len(fields) != 4:
        sys.exit(f"drain_clocks: bench '{text}' is not RELEASE,CASE,BINARY,PLUSARGS")
    release, case, binary, plusargs = fields
    if not Path(binary).is_file():
        sys.exit(f"drain_clocks: no bench binary {binary}")
    return {"release": release, "case": case, "binary": binary, "plusargs": plusargs.split()}


def parse_clocks(text):
    if text == "bench":
        return None
    fields = text.split("/")
    try:
        hi_ppm, dma_ppm, offset_ns = (float(field) for field in fields)
    except ValueError:
        sys.exit(f"drain_clocks: clock set '{text}' is not HI_PPM/DMA_PPM/OFFSET_NS")
    return hi_ppm, dma_ppm, offset_ns


def describe(clocks, bench_period):
    if clocks is None:
        return f"bench clocks ({bench_period} / 2.0 ns, clk_dma offset 0.230 ns)"
    hi_ppm, dma_ppm, offset_ns = clocks
    return f"clk_hi {hi_ppm:+7.1f} ppm, clk_dma {dma_ppm:+7.1f} ppm, clk_dma offset {offset_ns:5.3f} ns"


def judge(log, flows):
    """Drain figure, error unless the bench passed, and whether the bench's own drain bound failed."""
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    drain = DRAIN.findall(text)
    failures = [match.group(1) for match in map(FAILURE.match, lines) if match]
    bound = [failure for failure in failures if any(pattern.match(failure) for pattern in BOUND_FAILURES)]
    others = [failure for failure in failures if failure not in bound]
    if others:
        return None, f"bench failed: {others[0]}", False
    if len(drain) != 1:
        return None, f"{len(drain)} drain figures in the log", False
    passes = float(drain[0])
    if bound:
        return passes, None, True
    if not lines or lines[-1] != "BENCH PASS":
        return None, f"last line '{lines[-1] if lines else ''}', not BENCH PASS", False
    counts = COUNTS.findall(text)
    if len(counts) != 1:
        return None, "no count of words, timeouts and exact flows", False
    _, timeouts, sweeper_errors, exact = (int(value) for value in counts[0])
    if timeouts != flows or sweeper_errors != 0 or exact != flows:
        return None, (f"{timeouts} timeouts, {sweeper_errors} sweeper errors, {exact} flows exact, "
                      f"expected {flows}, 0, {flows}"), False
    return passes, None, False


def run(job, args):
    bench, clocks, index = job
    name = re.sub(r"[^0-9a-z]+", "_", f"{bench['release']} {bench['case']} {index:02d}")
    log = args.out / f"{name}.log"
    if clocks is None:
        plusargs = [f"+period_ns={args.bench_period}"]
    else:
        hi_ppm, dma_ppm, offset_ns = clocks
        plusargs = [f"+period_ns={args.period}", f"+hi_ppm={hi_ppm}", f"+dma_ppm={dma_ppm}",
                    f"+dma_offset_ns={offset_ns}"] + args.load
    command = [bench["binary"]] + bench["plusargs"] + plusargs
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        return job, None, f"bench exited with {status}", False, log
    return (job,) + judge(log, args.flows) + (log,)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="append", type=parse_bench, required=True,
                        help="RELEASE,CASE,BINARY,PLUSARGS")
    parser.add_argument("--clocks", action="append", type=parse_clocks, required=True,
                        help="HI_PPM/DMA_PPM/OFFSET_NS, or 'bench' for the bench's own clocks and load")
    parser.add_argument("--load", action="append", default=[], help="plusarg for the runs with a clock set")
    parser.add_argument("--period", type=float, required=True, help="nominal clk_hi period, ns")
    parser.add_argument("--bench-period", required=True, help="clk_hi period of the bench's own runs, ns")
    parser.add_argument("--bound", type=float, required=True, help="passes")
    parser.add_argument("--flows", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = [(bench, clocks, index) for bench in args.bench for index, clocks in enumerate(args.clocks)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(job, args), jobs))

    # RUNS
    figures = {}
    misses = 0
    errors = 0
    for (bench, clocks, _), passes, error, late, log in results:
        label = f"release {bench['release']:6s} {bench['case']:12s} {describe(clocks, args.bench_period)}"
        if error:
            errors += 1
            print(f"ERROR {label}: {error} ({log})")
            continue
        verdict = "PASS" if passes <= args.bound and not late else "MISS"
        misses += verdict == "MISS"
        print(f"{verdict}  {label}: {passes:.1f} passes{', past the bench bound' if late else ''}")
        figures.setdefault((bench["release"], bench["case"]), []).append((passes, clocks, verdict))

    # WORST BY RELEASE AND CASE
    for bench in args.bench:
        key = (bench["release"], bench["case"])
        if key not in figures:
            print(f"WORST release {key[0]} {key[1]}: no run gave a figure")
            continue
        passes = max(figure for figure, _, _ in figures[key])
        at = [clocks for figure, clocks, _ in figures[key] if figure == passes]
        verdict = "MISS" if any(run_verdict == "MISS" for _, _, run_verdict in figures[key]) else "PASS"
        print(f"WORST release {key[0]} {key[1]}: {passes:.1f} passes in {len(at)} of {len(args.clocks)} runs, "
              f"first at {describe(at[0], args.bench_period)}, bound {args.bound:g}: {verdict}")
    print(f"{len(results)} runs: {len(results) - misses - errors} within {args.bound:g} passes, {misses} missed, "
          f"{errors} errors")
    if errors:
        sys.exit(2)
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()

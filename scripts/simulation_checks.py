#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from check_trace import check_text  # noqa: E402

LO_PERIOD_PS = 1333.3
SWITCH_LIMIT_PS = 21333
CHECK_LINE = re.compile(r"CHECK (\S+) (PASS|FAIL)\b ?(.*)")
FIGURE_LINE = re.compile(r"FIGURE (\S+) (-?[0-9.]+)")
SWITCH_LINE = re.compile(
    r"SWITCH (\d+) (hi_to_lo|lo_to_hi) toggle_ps (\d+) last_old_ps (-?\d+) first_new_ps (-?\d+) "
    r"lo_cycles (-?[0-9.]+) sweeping ([01]) words (\d+) inputs (\d+)")
DIRECTIONS = {"hi_to_lo": "clk_hi to clk_lo", "lo_to_hi": "clk_lo to clk_hi"}


class Run:
    def __init__(self, label, log, status):
        self.label = label
        self.log = Path(log)
        self.status_file = Path(status)
        self.results = []
        self.figures = {}
        self.switches = []
        self.trace_line = ""

    def add(self, passed, text):
        self.results.append((passed, text))

    def read(self, expected, trace):
        if not self.log.is_file():
            self.add(False, f"no log {self.log}")
            return
        text = self.log.read_text(errors="replace")
        try:
            status = int(self.status_file.read_text().strip())
        except (OSError, ValueError):
            status = None
        self.add(status == 0, f"exit status {status if status is not None else 'missing'}")

        seen = set()
        for line in text.splitlines():
            check = CHECK_LINE.match(line)
            figure = FIGURE_LINE.match(line)
            switch = SWITCH_LINE.match(line)
            if check:
                name, verdict, detail = check.groups()
                seen.add(name)
                self.add(verdict == "PASS", f"{name}: {detail}".rstrip(": "))
            elif figure:
                self.figures[figure.group(1)] = figure.group(2)
            elif switch:
                self.switches.append(switch.groups())
        for name in expected:
            if name not in seen:
                self.add(False, f"{name}: no result printed")

        if self.switches:
            self.check_switches()
        if trace:
            report, passed = check_text(text, name=self.label)
            lines = report.splitlines()
            self.trace_line = lines[-2] if len(lines) >= 2 else report
            for line in lines[:-2]:
                print(f"  {line}")
            self.add(passed, f"reference model: {self.trace_line.split(': ', 2)[-1]}")

    # Every switch must finish inside the limit, with a sweep pass and the stream running
    # and no match word on the port.
    def check_switches(self):
        directions = {switch[1] for switch in self.switches}
        self.add(directions == set(DIRECTIONS), f"directions: {len(self.switches)} switches, "
                 + ", ".join(DIRECTIONS[name] for name in sorted(directions)))
        times = [int(switch[4]) for switch in self.switches]
        late = [time for time in times if time < 0 or time > SWITCH_LIMIT_PS]
        longest = max(times)
        self.add(not late, f"switch time: longest {longest / 1000:.3f} ns, "
                 f"{longest / LO_PERIOD_PS:.2f} clk_lo cycles, limit {SWITCH_LIMIT_PS / 1000:.3f} ns")
        idle = [switch[0] for switch in self.switches if switch[6] != "1" or switch[7] == "0"]
        self.add(not idle, "sweeps and stream running at every switch"
                 + (f", not at switch {', '.join(idle)}" if idle else ""))
        busy = [switch[0] for switch in self.switches if switch[8] != "0"]
        self.add(not busy, "upstream drained at every switch"
                 + (f", words at switch {', '.join(busy)}" if busy else ""))

    def record(self):
        lines = [self.label, ""]
        if self.switches:
            lines.append(f"  {'switch':<8}{'direction':<20}{'last old edge':>15}{'first new edge':>16}"
                         f"{'clk_lo cycles':>15}{'sweeping':>10}{'stream words':>14}")
            for number, direction, _, last_old, first_new, cycles, sweeping, words, _ in self.switches:
                lines.append(f"  {number:<8}{DIRECTIONS[direction]:<20}{int(last_old) / 1000:>12.3f} ns"
                             f"{int(first_new) / 1000:>13.3f} ns{float(cycles):>15.2f}"
                             f"{'yes' if sweeping == '1' else 'no':>10}{words:>14}")
            lines.append("")
        figures = self.figures
        if "min_high_ps" in figures:
            lines.append(f"  Shortest clk_core phase: high {figures['min_high_ps']} ps, "
                         f"low {figures.get('min_low_ps', '?')} ps (limit 444 ps)")
        if "all_known_ps" in figures:
            lines.append(f"  Resets released at {figures.get('reset_release_ps', '?')} ps, every watched signal "
                         f"known from {figures['all_known_ps']} ps, {figures.get('eviction_words', '?')} eviction "
                         f"and {figures.get('timeout_words', '?')} timeout words")
        if "updates" in figures:
            lines.append(f"  Traffic: {figures['updates']} updates, {figures.get('read_clears', '?')} "
                         f"read-and-clears, {figures.get('stream_words', '?')} stream words "
                         f"({figures.get('timeout_words', '?')} from the timeout queue), "
                         f"{figures.get('sweep_passes', '?')} sweep passes")
        for passed, text in self.results:
            lines.append(f"  {'PASS' if passed else 'FAIL'} {text}")
        return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "LOG", "STATUS"))
    parser.add_argument("--expect", action="append", default=[])
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--record")
    parser.add_argument("--title", default="Simulation checks")
    options = parser.parse_args()

    runs = []
    for label, log, status in options.run:
        run = Run(label, log, status)
        run.read(options.expect, options.trace)
        runs.append(run)

    passed = sum(result for run in runs for result, _ in run.results)
    failed = sum(not result for run in runs for result, _ in run.results)
    lines = [options.title, ""]
    switches = [len(run.switches) for run in runs if run.switches]
    if switches:
        lines += [f"Each run toggles rate_select {max(switches)} times, a few cycles into a sweep pass, with",
                  "the stream running and upstream drained for 16 cycles before the toggle. Edge times",
                  "are measured on the clk_core net of the design, from the toggle.", ""]
    for run in runs:
        lines += run.record() + [""]
    lines.append(f"{passed} passed, {failed} failed")
    if options.record:
        Path(options.record).parent.mkdir(parents=True, exist_ok=True)
        Path(options.record).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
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
CORE_RELEASE_LINE = re.compile(r"TRACE RESET (\d+) core 0")
FIRST_STAGE = re.compile(r"\.u_sync_cell\w*\.stage\[0\]")
TIMING_COLUMNS = 8
STATE_PHASES = [("clk_hi steady", "steady_hi"), ("clk_lo steady", "steady_lo"), ("around switches", "switch")]


class Run:
    def __init__(self, label, log, status):
        self.label = label
        self.log = Path(log)
        self.status_file = Path(status)
        self.results = []
        self.figures = {}
        self.switches = []
        self.trace_line = ""
        self.timing_report = None
        self.timing_counts = None
        self.expected_here = []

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
        for name in self.expected_here:
            if name not in seen:
                self.add(False, f"{name}: no result printed")

        if self.switches:
            self.check_switches()
        if self.timing_report:
            self.check_timing(text)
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

    # Once the core reset is released, only the first stage of a synchronizer may see a
    # setup or hold violation, because it samples another clock's data by design.
    def check_timing(self, text):
        release = CORE_RELEASE_LINE.search(text)
        if not release:
            self.add(False, "timing checks: no core reset release in the log")
            return
        if not self.timing_report.is_file():
            self.add(False, f"timing checks: no report {self.timing_report}")
            return
        lines = self.timing_report.read_text(errors="replace").splitlines()
        if not lines:
            self.add(False, f"timing checks: empty report {self.timing_report}")
            return
        release_ps = int(release.group(1))
        before = first_stage = 0
        others = []
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != TIMING_COLUMNS or not fields[0].isdigit():
                self.add(False, f"timing checks: line {number} of {self.timing_report} not read: {line[:80]}")
                return
            if int(fields[0]) < release_ps:
                before += 1
            elif FIRST_STAGE.search(fields[1]):
                first_stage += 1
            else:
                others.append(fields)
        self.timing_counts = (len(lines) - 1, before, first_stage, len(others))
        detail = "".join(f", {fields[3]} at {fields[1]} at {fields[0]} ps" for fields in others[:3])
        self.add(not others, f"timing checks: {len(others)} violations after the core reset release outside "
                 f"first synchronizer stages{detail}")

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
        if all(f"{key}_min_low_ps" in figures for _, key in STATE_PHASES):
            lines.append("  Shortest clk_core phase, high / low: " + ", ".join(
                f"{name} {figures[key + '_min_high_ps']} / {figures[key + '_min_low_ps']} ps"
                for name, key in STATE_PHASES))
        if self.timing_counts:
            total, before, first_stage, others = self.timing_counts
            lines.append(f"  Timing check violations: {total}, of which {before} before the core reset release, "
                         f"{first_stage} at first synchronizer stages and {others} elsewhere")
        if "wall_s" in figures:
            lines.append(f"  Wall time: {figures['wall_s']} s")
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
    parser.add_argument("--timing", nargs=2, action="append", default=[], metavar=("LABEL", "REPORT"),
                        help="timing check violations of the run with this label, one per line")
    parser.add_argument("--note", action="append", default=[], help="paragraph after the introduction")
    parser.add_argument("--expect-for", nargs=2, action="append", default=[], metavar=("LABEL", "NAME"),
                        help="a result that only the run with this label must print")
    options = parser.parse_args()

    labels = [label for label, _, _ in options.run]
    for label, _ in options.timing + options.expect_for:
        if label not in labels:
            parser.error(f"'{label}' names no run")
    timing = dict(options.timing)

    runs = []
    for label, log, status in options.run:
        run = Run(label, log, status)
        if label in timing:
            run.timing_report = Path(timing[label])
        run.expected_here = [name for run_label, name in options.expect_for if run_label == label]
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
    for note in options.note:
        lines += textwrap.wrap(note, 88) + [""]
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

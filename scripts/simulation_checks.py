#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LO_PERIOD_FS = 1e6 / 0.75
SWITCH_LIMIT_FS = 21_333_000
MIN_PHASE_PS = 444.0
CHECK_LINE = re.compile(r"CHECK (\S+) (PASS|FAIL)\b ?(.*)")
FIGURE_LINE = re.compile(r"FIGURE (\S+) (-?[0-9.]+)")
SWITCH_LINE = re.compile(
    r"SWITCH (\d+) (hi_to_lo|lo_to_hi) toggle_fs (\d+) last_old_fs (-?\d+) first_new_fs (-?\d+) "
    r"lo_cycles (-?[0-9.]+) sweeping ([01]) words (\d+) inputs (\d+)")
BENCH_COUNT = re.compile(r"(\d+) errors")
BENCH_LIMIT = re.compile(r"limit (\d+\.\d) ps$")

# ERROR LINES
# The bench writes "ERROR <fs> fs <kind>: <message>". Assertions and $error calls are
# reported by the simulator itself, and any other line that starts like an error is
# counted as unread.
BENCH_ERROR = re.compile(r"ERROR (\d+) fs ([^:]+): (.*)")
PHASE_VALUE = re.compile(r"(\d+\.\d) ps")
SIMULATOR_ERROR = re.compile(r"ERROR|%Error")
PHASE_KINDS = ("clk_core low phase", "clk_core high phase")
BENCH_KINDS = PHASE_KINDS + (
    "clk_core unknown", "edge from neither source", "edge from deselected source", "stream sequence",
    "stream idle data", "switch time", "switch conditions", "eviction records", "watchdog")
SIMULATOR_KIND = "simulator error or assertion"
UNREAD_KIND = "unread error line"
MODEL_KIND = "reference model"
TIMING_KINDS = ("timing check before the core reset release", "timing check at a first synchronizer stage",
                "timing check elsewhere")
UNITS = {-15: "fs", -12: "ps", -9: "ns", -6: "us", -3: "ms", 0: "s"}
DIRECTIONS = {"hi_to_lo": "clk_hi to clk_lo", "lo_to_hi": "clk_lo to clk_hi"}
CORE_RELEASE_LINE = re.compile(r"TRACE RESET (\d+) core 0")
FIRST_STAGE = re.compile(r"\.u_sync_cell\w*\.stage\[0\]")
TIMING_COLUMNS = 8
STATE_PHASES = [("clk_hi steady", "steady_hi"), ("clk_lo steady", "steady_lo"), ("around switches", "switch")]


# Phases are rounded down, so that a phase shown at the limit is never short of it.
def show_ps(value):
    text = str(value)
    if not text.isdigit():
        return "?"
    return f"{int(text) // 1000}.{int(text) % 1000 // 100}"


def show_precision(exponent):
    base = 3 * ((exponent + 15) // 3) - 15
    return f"{10 ** (exponent - base)} {UNITS.get(base, f'x 1e{base} s')}"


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
        self.precision_limit_fs = None
        self.min_phase_fs = round(MIN_PHASE_PS * 1000)
        self.precision = None
        self.breakdown = False
        self.kinds = Counter()
        self.phase_ranges = {}
        self.model_failures = None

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
        bench_count = None
        phase_result = None
        for line in text.splitlines():
            check = CHECK_LINE.match(line)
            figure = FIGURE_LINE.match(line)
            switch = SWITCH_LINE.match(line)
            if check:
                name, verdict, detail = check.groups()
                seen.add(name)
                if name == "phases":
                    phase_result = len(self.results)
                self.add(verdict == "PASS", f"{name}: {detail}".rstrip(": "))
                if name == "bench" and BENCH_COUNT.fullmatch(detail):
                    bench_count = int(BENCH_COUNT.fullmatch(detail).group(1))
            elif figure:
                self.figures[figure.group(1)] = figure.group(2)
            elif switch:
                self.switches.append(switch.groups())
            elif self.breakdown and SIMULATOR_ERROR.match(line):
                error = BENCH_ERROR.match(line)
                if error:
                    self.kinds[error.group(2)] += 1
                    value = PHASE_VALUE.match(error.group(3))
                    if error.group(2) in PHASE_KINDS and value:
                        low, high = self.phase_ranges.get(error.group(2), (value.group(1), value.group(1)))
                        self.phase_ranges[error.group(2)] = (min(low, value.group(1), key=float),
                                                             max(high, value.group(1), key=float))
                elif line.startswith(("ERROR:", "%Error")):
                    self.kinds[SIMULATOR_KIND] += 1
                else:
                    self.kinds[UNREAD_KIND] += 1
        for name in expected:
            if name not in seen:
                self.add(False, f"{name}: no result printed")
        for name in self.expected_here:
            if name not in seen:
                self.add(False, f"{name}: no result printed")

        if phase_result is not None:
            self.check_phases(phase_result)
        if self.precision_limit_fs is not None:
            self.check_precision()
        if self.breakdown:
            self.check_error_lines(bench_count)
        if self.switches:
            self.check_switches()
        if self.timing_report:
            self.check_timing(text)
        if trace:
            from check_trace import Trace
            model = Trace(text).run()
            report, passed = model.summary(self.label)
            self.model_failures = sum(len(messages) for messages in model.failures.values())
            lines = report.splitlines()
            self.trace_line = lines[-2] if len(lines) >= 2 else report
            for line in lines[:-2]:
                print(f"  {line}")
            self.add(passed, f"reference model: {self.trace_line.split(': ', 2)[-1]}")

    # The bench judges the phases against the limit that it was given. The record holds that
    # verdict only where the bench's limit is the record's own and both shortest phases meet it.
    def check_phases(self, index):
        passed, text = self.results[index]
        limit = BENCH_LIMIT.search(text)
        shown = show_ps(self.min_phase_fs)
        shortest = [self.figures.get(f"min_{name}_fs", "") for name in ("high", "low")]
        problems = []
        if not limit or limit.group(1) != shown:
            problems.append(f"the bench's limit is not the record's {shown} ps")
        if not all(value.isdigit() for value in shortest):
            problems.append("shortest phases not printed")
        elif min(int(value) for value in shortest) < self.min_phase_fs:
            problems.append(f"a phase is below the record's limit of {shown} ps")
        if problems:
            self.results[index] = (False, f"{text}, {', '.join(problems)}")

    # The phase limit stands less than 1 ps below the half period of clk_hi, so the
    # precision that the run printed must not be coarser than the limit.
    def check_precision(self):
        exponent = self.figures.get("time_precision_exponent")
        if exponent is None or not exponent.lstrip("-").isdigit():
            self.add(False, "time precision: not printed by the run")
            return
        self.precision = int(exponent)
        limit_exponent = len(str(self.precision_limit_fs)) - 16
        self.add(10 ** (self.precision + 15) <= self.precision_limit_fs,
                 f"time precision: {show_precision(self.precision)}, limit {show_precision(limit_exponent)}")

    # Every error line must be of a kind that the record names, and as many as the bench
    # counted.
    def check_error_lines(self, bench_count):
        bench_lines = sum(count for kind, count in self.kinds.items() if kind not in (SIMULATOR_KIND, UNREAD_KIND))
        unknown = sorted(kind for kind in self.kinds if kind not in BENCH_KINDS + (SIMULATOR_KIND, UNREAD_KIND))
        self.add(bench_count == bench_lines and not unknown and not self.kinds[UNREAD_KIND],
                 f"error lines: {bench_lines} of the bench, which counted "
                 f"{bench_count if bench_count is not None else 'none'}, {self.kinds[UNREAD_KIND]} unread"
                 + (f", kinds not known here: {', '.join(unknown)}" if unknown else ""))

    # Every switch must finish inside the limit, with a sweep pass and the stream running
    # and no match word on the port.
    def check_switches(self):
        directions = {switch[1] for switch in self.switches}
        self.add(directions == set(DIRECTIONS), f"directions: {len(self.switches)} switches, "
                 + ", ".join(DIRECTIONS[name] for name in sorted(directions)))
        times = [int(switch[4]) for switch in self.switches]
        late = [time for time in times if time < 0 or time > SWITCH_LIMIT_FS]
        longest = max(times)
        self.add(not late, f"switch time: longest {longest / 1e6:.4f} ns, "
                 f"{longest / LO_PERIOD_FS:.2f} clk_lo cycles, limit {SWITCH_LIMIT_FS / 1e6:.3f} ns")
        idle = [switch[0] for switch in self.switches if switch[6] != "1" or switch[7] == "0"]
        self.add(not idle, "sweeps and stream running at every switch"
                 + (f", not at switch {', '.join(idle)}" if idle else ""))
        busy = [switch[0] for switch in self.switches if switch[8] != "0"]
        self.add(not busy, "upstream drained at every switch"
                 + (f", words at switch {', '.join(busy)}" if busy else ""))

    # Once the core reset is released, only the first stage of a synchronizer may see a
    # setup or hold violation, because it samples another clock's data by design. The report
    # gives times in units of the simulator's precision.
    def check_timing(self, text):
        release = CORE_RELEASE_LINE.search(text)
        exponent = self.figures.get("time_precision_exponent", "")
        if not release:
            self.add(False, "timing checks: no core reset release in the log")
            return
        if not exponent.lstrip("-").isdigit() or int(exponent) < -15:
            self.add(False, "timing checks: no time precision of 1 fs or coarser in the log, to read the report by")
            return
        if not self.timing_report.is_file():
            self.add(False, f"timing checks: no report {self.timing_report}")
            return
        lines = self.timing_report.read_text(errors="replace").splitlines()
        if not lines:
            self.add(False, f"timing checks: empty report {self.timing_report}")
            return
        unit_fs = 10 ** (int(exponent) + 15)
        release_fs = int(release.group(1)) * 1000
        before = first_stage = 0
        others = []
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != TIMING_COLUMNS or not fields[0].isdigit():
                self.add(False, f"timing checks: line {number} of {self.timing_report} not read: {line[:80]}")
                return
            if int(fields[0]) * unit_fs < release_fs:
                before += 1
            elif FIRST_STAGE.search(fields[1]):
                first_stage += 1
            else:
                others.append(fields)
        self.timing_counts = (len(lines) - 1, before, first_stage, len(others))
        detail = "".join(f", {fields[3]} at {fields[1]} at {show_ps(int(fields[0]) * unit_fs)} ps"
                         for fields in others[:3])
        self.add(not others, f"timing checks: {len(others)} violations after the core reset release outside "
                 f"first synchronizer stages{detail}")

    def record(self):
        lines = [self.label, ""]
        if self.switches:
            lines.append(f"  {'switch':<8}{'direction':<20}{'last old edge':>15}{'first new edge':>16}"
                         f"{'clk_lo cycles':>15}{'sweeping':>10}{'stream words':>14}")
            for number, direction, _, last_old, first_new, cycles, sweeping, words, _ in self.switches:
                lines.append(f"  {number:<8}{DIRECTIONS[direction]:<20}{int(last_old) / 1e6:>12.4f} ns"
                             f"{int(first_new) / 1e6:>13.4f} ns{float(cycles):>15.2f}"
                             f"{'yes' if sweeping == '1' else 'no':>10}{words:>14}")
            lines.append("")
        figures = self.figures
        if self.precision is not None:
            lines.append(f"  Simulator time precision: {show_precision(self.precision)}")
        if "min_high_fs" in figures:
            lines.append(f"  Shortest clk_core phase: high {show_ps(figures['min_high_fs'])} ps, "
                         f"low {show_ps(figures.get('min_low_fs', '?'))} ps (limit {show_ps(self.min_phase_fs)} ps)")
        if all(f"{key}_min_low_fs" in figures for _, key in STATE_PHASES):
            lines.append("  Shortest clk_core phase, high / low: " + ", ".join(
                f"{name} {show_ps(figures[key + '_min_high_fs'])} / {show_ps(figures[key + '_min_low_fs'])} ps"
                for name, key in STATE_PHASES))
        if self.breakdown:
            lines += self.record_breakdown()
        elif self.timing_counts:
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

    # ERROR BREAKDOWN
    # Timing check violations before the core reset release and at first synchronizer
    # stages are expected, and the check of the timing report passes them.
    def record_breakdown(self):
        rows = [(kind, self.kinds[kind], True) for kind in BENCH_KINDS]
        rows += [(kind, count, True) for kind, count in sorted(self.kinds.items()) if kind not in BENCH_KINDS]
        if SIMULATOR_KIND not in self.kinds:
            rows.append((SIMULATOR_KIND, 0, True))
        if self.model_failures is not None:
            rows.append((MODEL_KIND, self.model_failures, True))
        if self.timing_counts:
            _, before, first_stage, others = self.timing_counts
            rows += zip(TIMING_KINDS, (before, first_stage, others), (False, False, True))
        failing = sum(count for _, count, fails in rows if fails)
        if not any(count for _, count, _ in rows):
            return ["  Errors by kind: none of any kind (bench, simulator"
                    + (", reference model" if self.model_failures is not None else "")
                    + (", timing checks" if self.timing_counts else "") + ")"]

        lines = ["", f"  {'Errors by kind':<48}{'count':>8}  {'effect':<10}phases"]
        for kind, count, fails in rows:
            span = " to ".join(self.phase_ranges[kind]) + " ps" if kind in self.phase_ranges else ""
            lines.append(f"    {kind:<46}{count:>8}  {'fails' if fails else 'accepted':<10}{span}".rstrip())
        phases = sum(self.kinds[kind] for kind in PHASE_KINDS)
        others = [f"{kind} {count}" for kind, count, fails in rows if fails and count and kind not in PHASE_KINDS]
        if not failing:
            lines.append("  No failing error, only accepted timing check violations")
        elif others:
            lines.append(f"  Failing errors: {failing}, of which {failing - phases} are not short clk_core phases "
                         f"({', '.join(others)})")
        else:
            lines.append(f"  Failing errors: {failing}, every one a short clk_core phase")
        lines.append("")
        return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "LOG", "STATUS"))
    parser.add_argument("--expect", action="append", default=[])
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--model-dir", default=str(ROOT / "model"), help="folder of the reference model's trace checker")
    parser.add_argument("--record")
    parser.add_argument("--title", default="Simulation checks")
    parser.add_argument("--timing", nargs=2, action="append", default=[], metavar=("LABEL", "REPORT"),
                        help="timing check violations of the run with this label, one per line")
    parser.add_argument("--note", action="append", default=[], help="paragraph after the introduction")
    parser.add_argument("--expect-for", nargs=2, action="append", default=[], metavar=("LABEL", "NAME"),
                        help="a result that only the run with this label must print")
    parser.add_argument("--precision-limit-fs", type=int,
                        help="every run must print its time precision, at most this coarse")
    parser.add_argument("--error-breakdown", action="store_true", help="count the error lines of each run by kind")
    parser.add_argument("--min-phase-ps", type=float, default=MIN_PHASE_PS,
                        help="shortest clk_core phase that a switchover run may show")
    options = parser.parse_args()
    sys.path.insert(0, options.model_dir)
    if options.precision_limit_fs is not None and not re.fullmatch(r"10*", str(options.precision_limit_fs)):
        parser.error("--precision-limit-fs must be a power of ten")
    min_phase_fs = round(options.min_phase_ps * 1000)
    if min_phase_fs <= 0 or min_phase_fs % 100:
        parser.error("--min-phase-ps must be positive, in steps of 0.1 ps")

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
        run.precision_limit_fs = options.precision_limit_fs
        run.min_phase_fs = min_phase_fs
        run.breakdown = options.error_breakdown
        run.read(options.expect, options.trace)
        runs.append(run)

    passed = sum(result for run in runs for result, _ in run.results)
    failed = sum(not result for run in runs for result, _ in run.results)
    lines = [options.title, ""]
    switches = [len(run.switches) for run in runs if run.switches]
    if switches:
        lines += [f"Each run toggles rate_select {max(switches)} times, a few cycles into a sweep pass, with",
                  "the stream running and upstream drained for 16 cycles before the toggle. Edge times",
                  "are measured on the clk_core net of the design, from the toggle. Phases are measured",
                  "to the simulator's time precision and shown rounded down to 0.1 ps, so a phase shown",
                  f"as {show_ps(min_phase_fs)} ps meets the limit.", ""]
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

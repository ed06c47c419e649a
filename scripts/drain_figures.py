#!/usr/bin/env python3
"""Figures of the all-idle timeout drain from a bench log with scripts/drain_probe.sv bound in.

Reads the probe's DRAIN lines and the bench's own lines of the workload run, and prints for
each sweep pass after the load: the timeouts granted, the requests refused, the rows that
got a grant (by position within the pass), the peak occupancy of the timeout queue and the
FIFO in the traced cycles, the cycle of the pass in which the queue first held QUEUE_DEPTH
records, and the queue's peak over every cycle of the pass. A log
without the probe's lines, the load's end or the drain figure fails.
"""
import argparse
import re
import sys

QUEUE_DEPTH = 32


def fail(message):
    print(f"drain_figures: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--rows", type=int, default=103, help="rows that hold idle flows")
    args = parser.parse_args()
    passes = {}
    load_end_ps = None
    drained = None
    for line in open(args.log):
        if line.startswith("FIGURE load_end_ns "):
            load_end_ps = int(line.split()[2]) * 1000
        elif "every idle flow timed out within" in line:
            drained = re.search(r"within ([0-9.]+) passes", line).group(1)
        elif line.startswith("DRAIN "):
            fields = line.split()
            kind, number = fields[1], int(fields[2])
            entry = passes.setdefault(number, {})
            if kind == "PASS":
                entry["start_ps"] = int(fields[4])
                entry["grants"] = int(fields[6])
                entry["refused"] = int(fields[8])
            elif kind in ("GRANTS", "REFUSED"):
                entry[kind.lower() + "_map"] = fields[3]
            elif kind in ("QUEUE", "FIFO"):
                entry[kind.lower()] = [int(value) for value in fields[3:]]
            elif kind == "PEAK":
                entry["peak"] = int(fields[3])
            else:
                fail(f"unread probe line: {line.strip()}")
    if not passes:
        fail(f"{args.log} has no DRAIN lines: was scripts/drain_probe.sv compiled in?")
    if load_end_ps is None or drained is None:
        fail(f"{args.log} has no load_end_ns figure or no drain figure")
    print(f"drain: every idle flow timed out within {drained} passes")
    print("pass  grants  refused  rows granted (0..{0})  queue peak  first full (cycle)  fifo peak"
          "  queue peak, every cycle".format(args.rows - 1))
    for number in sorted(passes):
        entry = passes[number]
        if "start_ps" not in entry or entry["start_ps"] < load_end_ps:
            continue
        if entry["grants"] == 0 and entry["refused"] == 0:
            continue
        for key in ("grants_map", "queue", "fifo", "peak"):
            if key not in entry:
                fail(f"pass {number} lacks its {key} line")
        granted_rows = entry["grants_map"][:args.rows]
        full = [4 * index for index, value in enumerate(entry["queue"]) if value >= QUEUE_DEPTH]
        print(f"{number:4d}  {entry['grants']:6d}  {entry['refused']:7d}  {granted_rows}  "
              f"{max(entry['queue']):10d}  {full[0] if full else '-':>18}  {max(entry['fifo']):9d}"
              f"  {entry['peak']:23d}")


if __name__ == "__main__":
    main()

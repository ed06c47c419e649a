#!/usr/bin/env python3
import argparse
import re
import sys

UNITS_FS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


class WindowError(Exception):
    pass


def figure(log_path, name):
    pattern = re.compile(rf"^FIGURE {re.escape(name)} (\S+)$", re.M)
    with open(log_path) as handle:
        found = pattern.findall(handle.read())
    if len(found) != 1:
        raise WindowError(f"{log_path}: {len(found)} lines 'FIGURE {name}', one needed")
    return float(found[0])


def timescale_fs(header):
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise WindowError("no $timescale in the header")
    return int(match.group(1)) * UNITS_FS[match.group(2)]


def change(line):
    """Returns (identifier, value) of a value change line."""
    if line[0] in "bBrR":
        value, identifier = line.split()
        return identifier, value + " "
    if line[0] in "01xXzZ":
        return line[1:], line[0]
    raise WindowError(f"unparsed value change: {line}")


# The activity between two times, as a file of its own: the header, the values that hold
# at the start as its dump, the changes inside, and a last time stamp at the end.
def window(source, target, start_fs, end_fs):
    with open(source) as handle:
        text = handle.read()
    split = text.find("$enddefinitions")
    if split < 0:
        raise WindowError(f"{source}: no $enddefinitions")
    split = text.index("$end", split + len("$enddefinitions")) + len("$end")
    header, body = text[:split], text[split:]
    unit = timescale_fs(header)
    start, end = start_fs // unit, end_fs // unit
    if not 0 <= start < end:
        raise WindowError(f"window {start_fs} to {end_fs} fs is empty")

    values = {}
    changes = []
    now = 0
    last = 0
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:])
            last = now
            continue
        identifier, value = change(line)
        if now <= start:
            values[identifier] = value
        elif now <= end:
            changes.append((now, identifier, value))
    if last < end:
        raise WindowError(f"{source}: the dump ends at {last * unit} fs, before the window's end {end_fs} fs")

    with open(target, "w") as handle:
        handle.write(header + "\n")
        handle.write(f"#{start}\n$dumpvars\n")
        for identifier, value in values.items():
            handle.write(f"{value}{identifier}\n")
        handle.write("$end\n")
        time = start
        for now, identifier, value in changes:
            if now != time:
                handle.write(f"#{now}\n")
                time = now
            handle.write(f"{value}{identifier}\n")
        if time != end:
            handle.write(f"#{end}\n")
    return len(values), len(changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the window's FIGURE lines")
    parser.add_argument("--start", required=True, help="FIGURE that gives the start in ns")
    parser.add_argument("--end", required=True, help="FIGURE that gives the end in ns")
    options = parser.parse_args()
    try:
        start_ns = figure(options.log, options.start)
        end_ns = figure(options.log, options.end)
        signals, changes = window(options.vcd, options.out, round(start_ns * 1e6), round(end_ns * 1e6))
    except (WindowError, OSError, ValueError) as error:
        print(f"vcd_window: FAIL {error}")
        return 1
    print(f"vcd_window: {options.start} {start_ns:g} ns to {options.end} {end_ns:g} ns, "
          f"{signals} signals, {changes} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import Layout

PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
CELL = re.compile(r'\bcell\s*\(\s*"?flow_counter"?\s*\)\s*\{')
HOST_PATH = re.compile(r"/(?:var|work|opt|tmp|root|home)/")
DATE = re.compile(r"\b(?:19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b|\bdate\s*:")


def group_at(text, start):
    """The text of the group whose opening brace ends the match at start."""
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def main():
    parser = argparse.ArgumentParser(
        description="Check a block timing model: every port, pin loads, clock insertion and arcs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock", action="append", required=True,
                        help="a clock pin that must carry its insertion delay")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    ports = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    failed = 0
    for path in args.libraries:
        with open(path) as handle:
            text = handle.read()
        faults = []
        cell = CELL.search(text)
        if not cell:
            faults.append("no cell flow_counter")
            body = ""
        else:
            body = group_at(text, cell.end())
        pins = {match.group(1): group_at(body, match.end()) for match in PIN.finditer(body)}

        for name, port in ports.items():
            group = pins.get(name)
            if group is None:
                faults.append(f"no pin {name}")
                continue
            direction = re.search(r"direction\s*:\s*(\w+)", group)
            if not direction or direction.group(1) != port["direction"].lower():
                faults.append(f"pin {name} is not an {port['direction'].lower()}")
            if port["direction"] == "INPUT" and not re.search(r"\bcapacitance\s*:", group):
                faults.append(f"input {name} has no capacitance")
        for clock in args.clock:
            group = pins.get(clock, "")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in group:
                    faults.append(f"clock {clock} has no {kind}")
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if kind not in body:
                faults.append(f"no {kind} arc")
        for pattern, what in ((HOST_PATH, "a path of the build machine"), (DATE, "a date or time")):
            found = pattern.search(text)
            if found:
                faults.append(f"{what}: {found.group(0)!r}")
        if "generated-by:" in text:
            faults.append("the writing tool's line is still in")

        for fault in faults:
            print(f"check_liberty: {path}: {fault}")
        status = "FAIL" if faults else "PASS"
        print(f"check_liberty: {status} {path}: {len(pins)} pins, clocks {' '.join(args.clock)}")
        failed += bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

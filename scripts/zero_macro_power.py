#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

POWER_GROUP = re.compile(r"^\s*(rise_power|fall_power|power)\s*\(")
VALUES_START = re.compile(r"^(\s*values\s*\()")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
LEAKAGE = re.compile(r"^(\s*cell_leakage_power\s*:\s*)([^;]+)(;.*)$")
LEAKAGE_GROUP = re.compile(r"^\s*leakage_power\s*\(")
LEAKAGE_VALUE = re.compile(r"^(\s*value\s*:\s*)([^;]+)(;.*)$")


def zero_numbers(text):
    return NUMBER.sub("0", text)


def zero_power(lines):
    out = []
    tables = 0
    leakages = 0
    depth = 0
    power_depth = None
    leakage_depth = None
    in_values = False

    for line in lines:
        if power_depth is not None and (in_values or VALUES_START.match(line)):
            head = ""
            body = line
            start = VALUES_START.match(line)
            if start:
                head = start.group(1)
                body = line[len(head):]
                tables += 1
            line = head + zero_numbers(body)
            in_values = ")" not in body
        elif leakage_depth is not None and LEAKAGE_VALUE.match(line):
            match = LEAKAGE_VALUE.match(line)
            line = match.group(1) + "0" + match.group(3) + "\n"
            leakages += 1
        elif LEAKAGE.match(line):
            match = LEAKAGE.match(line)
            line = match.group(1) + "0" + match.group(3) + "\n"
            leakages += 1

        if power_depth is None and POWER_GROUP.match(line):
            power_depth = depth
        if leakage_depth is None and LEAKAGE_GROUP.match(line):
            leakage_depth = depth

        depth += line.count("{") - line.count("}")
        if power_depth is not None and depth <= power_depth:
            power_depth = None
        if leakage_depth is not None and depth <= leakage_depth:
            leakage_depth = None
        out.append(line)

    if depth != 0:
        raise ValueError(f"unbalanced braces (depth {depth} at the end)")
    return out, tables, leakages


def main():
    parser = argparse.ArgumentParser(description="Copy a macro Liberty file with its power set to zero.")
    parser.add_argument("source", help="Liberty file of the platform (plain or .gz)")
    parser.add_argument("output", help="copy to write")
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    with opener(args.source, "rt") as handle:
        lines = handle.readlines()

    try:
        out, tables, leakages = zero_power(lines)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")

    # A view without power tables means the input is not the macro view we expect.
    if tables == 0:
        sys.exit(f"{args.source}: no internal power table found")

    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"{args.output}: {tables} power tables and {leakages} leakage values set to zero")


if __name__ == "__main__":
    main()

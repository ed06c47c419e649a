#!/usr/bin/env python3
import argparse
import os

from layout_files import fail

COMMENTS = {".lib": ("/* ", " */"), ".sdc": ("# ", "")}


def main():
    parser = argparse.ArgumentParser(
        description="Put the generator's note in place of the writing tool's first line.")
    parser.add_argument("--generator", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    for path in args.files:
        opening, closing = COMMENTS[os.path.splitext(path)[1]]
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or "generated-by:" not in lines[0]:
            fail(f"{path} does not start with the writing tool's line")
        # The library list of a written SDC names the corner files, which a mode does not need.
        kept = [line for line in lines[1:] if not line.startswith("# libraries:")]
        if any("generated-by:" in line for line in kept):
            fail(f"{path} names its writing tool again after the first line")
        with open(path, "w") as handle:
            handle.write("\n".join([f"{opening}{args.generator}{closing}"] + kept) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS again without its timestamps.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    if layout.top_cell() is None:
        sys.exit(f"gds_copy: {args.source} has no single top cell")

    # The stream-out stamps the library and every cell with the time of writing, so two
    # builds of one layout would differ. The copy carries no time, and repeats exactly.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.target, options)
    print(f"gds_copy: {args.target}, top cell {layout.top_cell().name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|TIEHI|TIELO)")


def count_cells(def_path):
    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if master.startswith("fakeregfile") or PHYSICAL.match(master):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavour:
                sys.exit(f"slvt_share: cell {match.group(1)} of unknown master {master}")
            counts[flavour.group(1)] += 1
    sys.exit(f"slvt_share: {def_path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of the logic cells of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    args = parser.parse_args()

    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        sys.exit("slvt_share: no logic cells")
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT of {total} cells")
    print(f"slvt_share: {share:.1f} % SLVT (limit {args.limit:.0f} %)")
    passed = share <= args.limit
    print(f"{int(passed)} passed, {int(not passed)} failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

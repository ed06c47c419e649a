#!/usr/bin/env python3
"""Print the part of a unified diff that changes files under the given path prefixes.

The eight-bank derivative takes only the RTL changes of the 1.25 GHz grade's patch, since
its clocks and constraints are those of release 1.0.1. The script fails if no file of the
patch matches, so that a renamed folder cannot leave the copy silently unpatched.
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patch", type=Path)
parser.add_argument("--keep", action="append", required=True, help="path prefix, such as rtl/")
args = parser.parse_args()

sections = re.split(r"(?m)^(?=--- a/)", args.patch.read_text())
if sections[0].strip():
    sys.exit(f"patch_part: {args.patch} has text before its first file")
kept = []
for section in sections[1:]:
    match = re.match(r"--- a/(\S+)\n\+\+\+ b/(\S+)\n", section)
    if not match or match.group(1) != match.group(2):
        sys.exit(f"patch_part: unparsed file header in {args.patch}: {section.splitlines()[0]}")
    if any(match.group(1).startswith(prefix) for prefix in args.keep):
        kept.append(section)
if not kept:
    sys.exit(f"patch_part: no file of {args.patch} lies under {' '.join(args.keep)}")
sys.stdout.write("".join(kept))

#!/usr/bin/env python3
import argparse
import hashlib
import os
import re

from layout_files import fail

HOST_PATH = re.compile(rb"/(?:var|work|opt|tmp|root|home)/")
TEXT_VIEWS = (".lib", ".lef", ".sdc", ".csv", ".spef", ".v", ".txt")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and checksums.")
    parser.add_argument("--source", required=True, help="the routed database the views come from")
    parser.add_argument("--generator", required=True, help="note for the first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    lines = [f"# {args.generator}",
             f"# source {os.path.basename(args.source)} sha256 {sha256(args.source)}",
             "view,bytes,sha256"]
    for path in sorted(args.views, key=os.path.basename):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"view {path} is missing or empty")
        if path.endswith(TEXT_VIEWS):
            with open(path, "rb") as handle:
                found = HOST_PATH.search(handle.read())
            if found:
                fail(f"{path} holds a path of the build machine ({found.group(0).decode()})")
        lines.append(f"{os.path.basename(path)},{os.path.getsize(path)},{sha256(path)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(args.views)} views in {args.out}")


if __name__ == "__main__":
    main()

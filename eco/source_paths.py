#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# The design description of the patched copy, with its sources and bench named from the
# project's root. The specification and the flow settings stay those of the project.
design_path, source = sys.argv[1], Path(sys.argv[2])
design = json.loads(Path(design_path).read_text())


def moved(path):
    copied = source / path
    if not copied.exists():
        sys.exit(f"source_paths: {copied} does not exist")
    return str(copied)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))

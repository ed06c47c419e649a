#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# The grade's design description names the flow settings and constraints of its own copy.
source = Path(sys.argv[1])
design = json.load(sys.stdin)
design["flow"]["config"] = str(source / "flow" / "config.mk")
design["flow"]["sdc"] = [str(source / "constraints" / "flow.sdc")]
for path in [design["flow"]["config"], *design["flow"]["sdc"]]:
    if not Path(path).exists():
        sys.exit(f"flow_paths: {path} does not exist")
print(json.dumps(design, indent=2))

#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckFailed, Netlist, cell_model, read_liberty  # noqa: E402


# Flops here update with nonblocking assignments, so a clock gate's latch always closes
# before an enable launched at the same edge changes. The platform's models use
# primitives, which race in a run without delays.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell that keeps its own model")
    parser.add_argument("--top", default="flow_counter")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, options.top)
        used = {cell for cell, _ in netlist.instances.values()} - set(options.model)
        cells = read_liberty(options.lib, used)
        models = []
        for name in sorted(used):
            if name in cells:
                models.append(cell_model(cells[name]))
            elif all(not connections for cell, connections in netlist.instances.values() if cell == name):
                models.append(f"module {name};\nendmodule")
            else:
                raise CheckFailed(f"cell {name} is in no library")
    except (CheckFailed, OSError) as error:
        print(f"FAIL {error}")
        return 1
    Path(options.output).write_text("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a design with one output of its top registered once more.")
parser.add_argument("design", type=Path, help="design.json of the design")
parser.add_argument("--port", required=True, help="output of the top to delay")
parser.add_argument("--clock", required=True, help="input of the top whose rising edge clocks the register")
parser.add_argument("--out", type=Path, required=True, help="folder for the design.json and top file of the copy")
args = parser.parse_args()

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\\n])*\"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)", re.DOTALL)


def fail(message):
    sys.exit(f"lockstep_delay: {message}")


# TOP FILE
design = json.loads(args.design.read_text())
top = design["top"]
holders = [name for name in design["files"] if re.search(rf"^\s*module\s+{top}\b", Path(name).read_text(), re.M)]
if len(holders) != 1:
    fail(f"module {top} is defined in {len(holders)} files of {args.design}")
text = Path(holders[0]).read_text()
header = re.search(rf"^\s*module\s+{top}\b", text, re.M)
ports_end = re.compile(r"\)\s*;").search(text, header.end())
body_end = text.find("endmodule", ports_end.end()) if ports_end else -1
if body_end < 0:
    fail(f"port list or end of {top} not found in {holders[0]}")
ports = text[header.end():ports_end.end()]
output = re.search(rf"\boutput\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*{args.port}\b", ports)
if not output:
    fail(f"{args.port} is no output of {top}")
if not re.search(rf"\binput\s+(?:logic|wire)?\s*{args.clock}\b", ports):
    fail(f"{args.clock} is no one-bit input of {top}")

# DRIVER
# Every use of the port in the body is renamed, except connections by port name (.port).
early = f"{args.port}_early"
renamed = 0


def rename(match):
    global renamed
    if match.group("name") != args.port:
        return match.group()
    position = match.start() - 1
    while position >= 0 and match.string[position].isspace():
        position -= 1
    if position >= 0 and match.string[position] == ".":
        return match.group()
    renamed += 1
    return early


body = TOKEN.sub(rename, text[ports_end.end():body_end])
if renamed == 0:
    fail(f"nothing in {top} drives {args.port}")
width = f"{output.group(1)} " if output.group(1) else ""
register = (f"\n\n  logic {width}{early};\n\n"
            f"  always_ff @(posedge {args.clock}) begin\n"
            f"    {args.port} <= {early};\n"
            f"  end")

# COPY
args.out.mkdir(parents=True, exist_ok=True)
copy = args.out / Path(holders[0]).name
copy.write_text(text[:ports_end.end()] + register + body + text[body_end:])
design["files"] = [str(copy) if name == holders[0] else name for name in design["files"]]
(args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{copy}: {args.port} of {top} delayed by one {args.clock} cycle, {renamed} uses renamed")

#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a placed netlist for the equivalence check")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--fault", action="store_true", help="swap the first AND2 instance for an OR2")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# dropped outputs stay as wires, so the buffers that drive them still have a net
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
for name in args.drop_output:
    if name not in ports:
        sys.exit(f"netlist_copy: no port {name}")
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{name};", text)
    if count != 1:
        sys.exit(f"netlist_copy: {name} is not declared as one output")
kept = [port for port in ports if port not in args.drop_output]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# tap cells have no pins and no liberty view
text, taps = re.subn(r"^\s*\w+\s+\S+\s*\(\s*\)\s*;\n", "", text, flags=re.M)

if args.fault:
    gate = re.compile(r"^(\s*)AND2x2(_ASAP7_75t_\w+)\s+(\S+)", re.M)
    found = gate.search(text)
    if not found:
        sys.exit("netlist_copy: no AND2x2 instance to swap")
    text = text[:found.start()] + gate.sub(r"\1OR2x2\2 \3", text[found.start():], count=1)
    print(f"netlist_copy: {found.group(3)} swapped from AND2x2 to OR2x2")

with open(args.copy, "w") as handle:
    handle.write(text)
print(f"netlist_copy: dropped {len(args.drop_output)} outputs and {taps} cells without pins")

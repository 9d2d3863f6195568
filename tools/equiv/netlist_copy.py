#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a placed netlist for the equivalence check")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--fault", action="store_true", help="swap the first AND2 instance for an OR2")
parser.add_argument("--fault-instance", metavar="NAME", help="swap this instance's gate for its dual (NAND2 and NOR2, AOI21 and OAI21, AOI22 and OAI22)")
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

if args.fault_instance:
    duals = {"NAND2": "NOR2", "NOR2": "NAND2", "AOI21": "OAI21", "OAI21": "AOI21", "AOI22": "OAI22", "OAI22": "AOI22"}
    gate = re.compile(rf"^(\s*)([A-Z]+[0-9]+)(x\w+_ASAP7_75t_\w+)\s+\\?{re.escape(args.fault_instance)}\s", re.M)
    found = gate.search(text)
    if not found or found.group(2) not in duals:
        sys.exit(f"netlist_copy: no instance {args.fault_instance} of a gate with a dual")
    dual = duals[found.group(2)]
    text = text[:found.start(2)] + dual + text[found.end(2):]
    print(f"netlist_copy: {args.fault_instance} swapped from {found.group(2)} to {dual}")

with open(args.copy, "w") as handle:
    handle.write(text)
print(f"netlist_copy: dropped {len(args.drop_output)} outputs and {taps} cells without pins")

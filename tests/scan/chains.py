#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
parser.add_argument("netlist")
parser.add_argument("models", help="folder of the kit's cell Verilog models")
parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
args = parser.parse_args()

CHAINS = [(f"scan_in[{i}]", f"scan_out[{i}]") for i in range(8)] + [("ring_scan_in", "ring_scan_out")]


def fail(message):
    print(f"chains: {message}", file=sys.stderr)
    sys.exit(2)


def clean(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# pin directions from the models, every threshold voltage alike
outputs = {}
for path in glob.glob(os.path.join(args.models, "*.v")):
    with open(path) as handle:
        text = clean(handle.read())
    for name, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, re.S):
        pins = set()
        for declaration in re.findall(r"\boutput\b(?:\s+reg)?\s+([^;]*);", body):
            pins.update(p.strip() for p in declaration.split(","))
        outputs[name] = pins
if not outputs:
    fail(f"no cell models in {args.models}")

try:
    with open(args.netlist) as handle:
        text = clean(handle.read())
except OSError as error:
    fail(str(error))
modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S)
if len(modules) != 1:
    fail(f"expected one flat module, found {len(modules)}")
body = modules[0][1]

# nets joined by assign
alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
    a, b = find(net_name(left)), find(net_name(right))
    if a != b:
        alias[a] = b

# instances
drivers = {}
loads = {}
cells = {}
for statement in body.split(";"):
    match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    cell, instance, connections = match.groups()
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
        if net and not net.startswith("{"):
            pins[pin] = find(net_name(net))
    cells[instance] = (base, pins)
    for pin, net in pins.items():
        if pin in outputs.get(base, ()):
            drivers[net] = (instance, pin)
        else:
            loads.setdefault(net, []).append((instance, pin))


def is_scan(base):
    return base.startswith("SDF")


def is_buffer(base):
    return base.startswith(("BUF", "HB", "INV", "CKINV"))


def is_inverter(base):
    return base.startswith(("INV", "CKINV"))


def step_back(net):
    """flop or buffer driving net: (instance, next net, inversions)"""
    if net not in drivers:
        return None
    instance, pin = drivers[net]
    base, pins = cells[instance]
    if is_scan(base) and "SI" in pins:
        return instance, pins["SI"], 1 if pin == "QN" else 0
    if is_buffer(base) and "A" in pins:
        return instance, pins["A"], 1 if is_inverter(base) else 0
    return None


def scan_loads(net, depth=0):
    """scan flops whose SI is reached from net through buffers"""
    found = []
    for instance, pin in loads.get(net, []):
        base, pins = cells[instance]
        if is_scan(base) and pin == "SI":
            found.append((instance, 0))
        elif is_buffer(base) and pin == "A" and depth < 8:
            out = next((n for p, n in pins.items() if p != "A"), None)
            flip = 1 if is_inverter(base) else 0
            found += [(i, p ^ flip) for i, p in scan_loads(out, depth + 1)] if out else []
    return found


scan_cells = {i for i, (base, _) in cells.items() if is_scan(base)}
on_chain = set()
problems = 0
plusargs = []
print(f"{'chain':>5} {'input':>14} {'output':>14} {'length':>7} {'invert':>6}")
for index, (port_in, port_out) in enumerate(CHAINS):
    start, net = find(port_in), find(port_out)
    length = inversions = 0
    members = []
    while net != start:
        step = step_back(net)
        if step is None:
            break
        instance, net, flip = step
        inversions += flip
        if is_scan(cells[instance][0]):
            members.append(instance)
            length += 1
    complete = net == start
    if not complete:
        # count the head of a cut chain too, so that the simulation sees its full length
        problems += 1
        print(f"chain {index}: traced {length} flops back from {port_out}, then {net} has no scan driver",
              file=sys.stderr)
        net, head = start, []
        while True:
            nexts = scan_loads(net)
            if len(nexts) != 1 or nexts[0][0] in head or nexts[0][0] in members:
                break
            head.append(nexts[0][0])
            inversions += nexts[0][1] + 1
            net = next((n for p, n in cells[nexts[0][0]][1].items() if p in ("QN", "Q")), None)
        members += head
        length += len(head)
    twice = on_chain.intersection(members)
    if twice:
        problems += 1
        print(f"chain {index}: {len(twice)} flops already on another chain", file=sys.stderr)
    on_chain.update(members)
    print(f"{index:5d} {port_in:>14} {port_out:>14} {length:7d} {inversions % 2:6d}" + ("" if complete else "  broken"))
    plusargs += [f"+chain_length{index}={length}", f"+chain_invert{index}={inversions % 2}"]

# spare flops stay off the chains, with clock and scan input on a tie cell
def tied(net):
    return net in drivers and cells[drivers[net][0]][0].startswith("TIELO")


spares = {i for i in scan_cells - on_chain
          if i.startswith("spare_") and all(tied(cells[i][1].get(pin)) for pin in ("CLK", "SI", "SE"))}
if spares:
    print(f"spare scan flops off the chains, tied low: {len(spares)}")
missing = scan_cells - on_chain - spares
if missing:
    problems += 1
    print(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}", file=sys.stderr)
print(f"scan flops {len(scan_cells)}, on chains {len(on_chain)}, spares {len(spares)}")
if args.plusargs:
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
sys.exit(1 if problems else 0)

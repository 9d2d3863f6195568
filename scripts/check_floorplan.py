#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")
EXPECTED_ORIENTATION = ["MY", "R0", "MY", "R0"]
TOUCH = 0.0005
# two upright SRAMs at the east edge, west first (grade/widemem/macros.tcl)
ARRANGEMENTS = {"strip": ["MX", "MX"], "facing": ["R180", "MX"]}


def fail_early(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail_early(str(error))


def settings(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return [entry.strip() for entry in match.group(1).split(";")] if match else []


def parse_def(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)", text, re.M)]
    components = {}
    for entry in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    for entry in sections(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins.setdefault(name, {"net": net, "layer": layer.group(1) if layer else None,
                               "x": int(place.group(2)) / units if place else None,
                               "y": int(place.group(3)) / units if place else None,
                               "use": use.group(1) if use else "SIGNAL"})
    blockages = []
    for entry in sections(text, "BLOCKAGES"):
        if entry.startswith("- PLACEMENT"):
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if box:
                blockages.append([int(v) / units for v in box.groups()])
    nets = {}
    for entry in sections(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return die, rows, components, pins, blockages, nets


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
parser.add_argument("--config", required=True, action="append",
                    help="the flow's config.mk; given again, a later file's settings override an earlier one's")
parser.add_argument("--chains", type=int, help="core chains expected (default: the flow's SCAN_CORE_CHAINS)")
args = parser.parse_args()

config = {}
for path in args.config:
    config.update(settings(path))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
SRAM = os.environ.get("SRAM_MASTER", "fakeram_256x64")
lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(platform, SRAM + ".lef")]
sizes = lef_sizes(lefs)
die, rows, components, pins, blockages, nets = parse_def(args.def_file)
failures = []
lines = []


def check(ok, item, detail):
    lines.append(f"{'PASS' if ok else 'FAIL'}  {item:28s} {detail}")
    if not ok:
        failures.append(item)


# outline
x0, y0, x1, y1 = die
width, height = x1 - x0, y1 - y0
aspect = float(config.get("FLOOR_ASPECT", "1.5"))
check(width > height and abs(width / height / aspect - 1) <= 0.01, "outline aspect",
      f"die {width:.3f} x {height:.3f} um, {width / height:.3f} against {aspect} long side east-west")
core_x0 = min(x for x, _ in rows)
core_y0 = min(y for _, y in rows)
margin = float(config.get("FLOOR_MARGIN", "0"))
core_w, core_h = width - 2 * margin, height - 2 * margin
check(abs(core_w / core_h / aspect - 1) <= 0.01, "core aspect", f"core {core_w:.3f} x {core_h:.3f} um, {core_w / core_h:.3f}")

# starting utilization: standard cells and SRAMs of the floorplan over the core
start = parse_def(args.floorplan)[2] if args.floorplan else components
used = 0.0
for name, component in start.items():
    master = component["master"]
    if master not in sizes:
        failures.append("lef")
        lines.append(f"FAIL  lef                          no size for {master}")
        break
    if master.startswith("TAPCELL"):
        continue
    used += sizes[master][0] * sizes[master][1]
utilization = 100 * used / (core_w * core_h)
target = float(config.get("FLOOR_UTILIZATION", "54"))
check(abs(utilization - target) <= 1.0, "utilization at start",
      f"{utilization:.2f} % against {target} %" + ("" if args.floorplan else " (placed cells, no floorplan given)"))

# macros: four SRAMs in facing pairs along the north edge, or with MACRO_ARRANGEMENT
# two upright at the east edge; fixed, with halos
arrangement = config.get("MACRO_ARRANGEMENT")
expected_orientation = ARRANGEMENTS[arrangement] if arrangement in ARRANGEMENTS else EXPECTED_ORIENTATION
if arrangement and arrangement not in ARRANGEMENTS:
    check(False, "macro arrangement", f"{arrangement} is not one of {', '.join(ARRANGEMENTS)}")
macros = sorted((name, c) for name, c in components.items() if c["master"] == SRAM)
check(len(macros) == len(expected_orientation) and all(n.startswith("u_seed.u_ram") for n, _ in macros), "macro count",
      f"{len(macros)} seed SRAMs")
core_top = core_y0 + core_h
for index, (name, component) in enumerate(macros):
    orient = ORIENTATIONS.get(component["orient"], component["orient"])
    w, h = sizes[SRAM]
    want = expected_orientation[index] if index < len(expected_orientation) else "?"
    check(orient == want, f"orientation {name.split('.')[1]}", f"{orient}, expected {want}")
    check(component["status"] in ("FIXED", "FIRM"), f"fixed {name.split('.')[1]}", component["status"] or "unplaced")
    check(abs(component["y"] + h - core_top) <= 0.05, f"north edge {name.split('.')[1]}",
          f"top at {component['y'] + h:.3f}, core top {core_top:.3f}")
    halo = component["halo"]
    want_halo = float(config.get("MACRO_HALO", "0"))
    check(halo is not None and min(halo) >= want_halo - 1e-6, f"halo {name.split('.')[1]}",
          f"{halo} um against {want_halo}")
if arrangement in ARRANGEMENTS and len(macros) == 2:
    (_, west), (_, east) = macros
    core_right = core_x0 + core_w
    check(west["x"] < east["x"] and core_right - (east["x"] + sizes[SRAM][0]) <= 0.432 + 0.01, "east edge",
          f"u_ram1 ends {core_right - (east['x'] + sizes[SRAM][0]):.3f} um from the core's east edge, u_ram0 west of it")
    gap = east["x"] - (west["x"] + sizes[SRAM][0])
    want_gap = float(config.get("MACRO_CHANNEL", "0"))
    check(gap >= want_gap - 0.01, f"{arrangement} u_ram0/u_ram1", f"{gap:.3f} um against {want_gap}")
if len(macros) == len(expected_orientation):
    xs = [c["x"] for _, c in macros]
    check(xs == sorted(xs), "macro order", f"u_ram0 to u_ram{len(xs) - 1} from west to east")
    for west, east in ((0, 1), (2, 3)) if not arrangement else ():
        gap = macros[east][1]["x"] - (macros[west][1]["x"] + sizes[SRAM][0])
        covered = any(b[0] <= macros[west][1]["x"] + sizes[SRAM][0] + 0.01 and b[2] >= macros[east][1]["x"] - 0.01
                      for b in blockages)
        check(gap >= float(config.get("MACRO_CHANNEL", "0")) - 0.01 and covered, f"channel u_ram{west}/u_ram{east}",
              f"{gap:.3f} um, blockage {'present' if covered else 'missing'}")

    # keep-outs: no standard cell inside a halo
    inside = []
    for name, component in components.items():
        master = component["master"]
        if master == SRAM or component["x"] is None or master not in sizes:
            continue
        cw, ch = sizes[master]
        for _, macro in macros:
            left, bottom, right, top = macro["halo"] or [0, 0, 0, 0]
            mw, mh = sizes[SRAM]
            # a cell that only touches the halo's edge is outside it
            if (component["x"] < macro["x"] + mw + right - TOUCH and component["x"] + cw > macro["x"] - left + TOUCH and
                    component["y"] < macro["y"] + mh + top - TOUCH and component["y"] + ch > macro["y"] - bottom + TOUCH):
                inside.append(name)
    check(not inside, "keep-outs", f"{len(inside)} cells inside a halo" + (f", first {inside[0]}" if inside else ""))

# pins by side
first_macro = min((c["x"] for _, c in macros), default=x1)
middle = y0 + height / 2


def side(pin):
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x0) < 0.5:
        return "west"
    if abs(pin["x"] - x1) < 0.5:
        return "east"
    if abs(pin["y"] - y0) < 0.5:
        return "south"
    if abs(pin["y"] - y1) < 0.5:
        return "north"
    return "inside"


rules = [
    ("iss_", lambda p: side(p) == "west" and p["y"] >= middle, "west edge, north half"),
    ("res_", lambda p: side(p) == "west" and p["y"] <= middle, "west edge, south half"),
    ("ring_", lambda p: side(p) == "north" and p["x"] <= first_macro, "north edge, west of the SRAMs"),
    ("clk", lambda p: side(p) == "south" and p["x"] >= x1 - 0.1 * width, "south edge, east tenth"),
    ("rst_n", lambda p: side(p) == "south", "south edge"),
    ("scan_en", lambda p: side(p) == "south", "south edge"),
    ("scan_in", lambda p: side(p) == "south", "south edge"),
    ("scan_out", lambda p: side(p) == "south", "south edge"),
]
signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
for prefix, rule, where in rules:
    names = [n for n in signal_pins if n == prefix or (prefix.endswith("_") and n.startswith(prefix)) or
             (prefix in ("scan_in", "scan_out") and re.match(rf"{prefix}\[\d+\]$", n))]
    wrong = [n for n in names if not rule(signal_pins[n])]
    check(names and not wrong, f"pins {prefix}*" if prefix.endswith("_") else f"pin {prefix}",
          f"{len(names)} on the {where}" + (f"; {len(wrong)} elsewhere, first {wrong[0]} ({side(signal_pins[wrong[0]])})" if wrong else ""))

# routing layers: signal pins at M7 or below, supply pins on M9
top = int(config.get("MAX_ROUTING_LAYER", "M7").lstrip("M"))
high = [n for n, p in signal_pins.items() if p["layer"] and int(p["layer"].lstrip("M")) > top]
check(config.get("MAX_ROUTING_LAYER") == "M7" and not high, "routing layers",
      f"signals up to {config.get('MAX_ROUTING_LAYER')}" + (f"; {high[0]} on {signal_pins[high[0]]['layer']}" if high else ""))
supply = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
check(supply == {"M9"}, "supply pins", f"on {', '.join(sorted(l for l in supply if l)) or 'nothing'}")

# scan chains: traced from each scan input through SI pins to its scan output
drivers = {}
loads = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        loads.setdefault(net, []).append((inst, pin))
        if inst != "PIN" and pin in ("QN", "Y", "GCLK", "Q"):
            drivers[net] = (inst, pin)
net_of = {}
for net, terminals in nets.items():
    for inst, pin in terminals:
        net_of[(inst, pin)] = net


def clock_source(inst):
    seen = set()
    net = net_of.get((inst, "CLK"))
    while net and net not in seen:
        seen.add(net)
        for terminal, pin in loads.get(net, []):
            if terminal == "PIN":
                return pin
        driver = drivers.get(net)
        if not driver:
            return None
        master = components[driver[0]]["master"]
        net = net_of.get((driver[0], "CLK")) if master.startswith("ICG") else net_of.get((driver[0], "A"))
    return None


def reached(net):
    """SI pins and ports that a net reaches through buffers and inverters alone."""
    flops, ports, seen, todo = [], [], set(), [net]
    while todo:
        net = todo.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SI":
                flops.append(inst)
            elif pin == "A" and BUFFERS.match(components[inst]["master"]):
                todo.append(net_of.get((inst, "Y")))
    return flops, ports


def follow(start_net):
    chain = []
    net = start_net
    while True:
        flops, ports = reached(net)
        if len(flops) > 1:
            return chain, f"fork at {net}"
        if not flops:
            ends = [p for p in ports if "scan_out" in p]
            return chain, ends[0] if ends else f"dead end at {net}"
        chain.append(flops[0])
        net = net_of.get((flops[0], "QN"))
        if net is None or len(chain) > len(components):
            return chain, "broken"


scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
reset_flops = [n for n, c in components.items() if c["master"].startswith("DFFASRHQN")]
core_chains = args.chains or int(config.get("SCAN_CORE_CHAINS", "8"))
chained = set()
lengths = []
chain_failures = []
expected = [(f"scan_in[{i}]", f"scan_out[{i}]", "clk") for i in range(core_chains)] + [("ring_scan_in", "ring_scan_out", "ring_clk")]
for port_in, port_out, clock in expected:
    if port_in not in pins:
        chain_failures.append(f"{port_in} missing")
        continue
    chain, end = follow(pins[port_in]["net"])
    domains = {clock_source(inst) for inst in chain}
    if end != port_out:
        chain_failures.append(f"{port_in} ends at {end}")
    if domains != {clock}:
        chain_failures.append(f"{port_in} crosses {', '.join(sorted(str(d) for d in domains))}")
    if chain and re.search(r"\.stage0", chain[-1]):
        chain_failures.append(f"{port_in} ends on the first stage {chain[-1]}")
    for index, inst in enumerate(chain[:-1]):
        if re.search(r"\.stage0", inst) and not re.search(r"\.stage1", chain[index + 1]):
            chain_failures.append(f"{port_in}: {inst} is not followed by its second stage")
    chained.update(chain)
    if clock == "clk":
        lengths.append(len(chain))
    lines.append(f"      chain {port_in:14s} {len(chain):5d} flops, {clock}")
check(not chain_failures, "chains", "; ".join(chain_failures[:4]) or f"{core_chains} clk chains and one ring_clk chain")
check(lengths and max(lengths) - min(lengths) <= 2, "chain balance", f"{min(lengths, default=0)} to {max(lengths, default=0)} flops")
left_out = sorted(scan_flops - chained)
check(not left_out, "every scan flop chained", f"{len(chained)} of {len(scan_flops)}" + (f", first left out {left_out[0]}" if left_out else ""))
check(len(reset_flops) == 4 and not set(reset_flops) & chained, "reset synchronizers", f"{len(reset_flops)} off the chains")

print("\n".join(lines))
if failures:
    print(f"check_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")

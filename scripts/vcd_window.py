#!/usr/bin/env python3
import argparse
import re
import sys

WATCHED_PORTS = ("clk", "rst_n", "ring_rst_n", "iss_valid", "iss_ready", "res_valid", "res_ready",
                   "ring_in_valid", "ring_out_valid")
# ports that must stay low, or high, through an idle window
IDLE_LOW = ("iss_valid", "res_valid", "ring_in_valid", "ring_out_valid")
IDLE_HIGH = ("rst_n", "ring_rst_n")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


def read_header(stream, path):
    """Return the time unit in ps and {identifier: [(scope, name, width)]}."""
    scopes = []
    variables = {}
    unit_ps = None
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not match:
                fail(f"{path}: timescale '{' '.join(words[1:-1])}' not understood")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            unit_ps = int(match.group(1)) * scale
        elif keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            if words[-1] != "$end" or len(words) < 6:
                fail(f"{path}: variable line '{' '.join(words)}' not understood")
            width = int(words[2])
            name = "".join(words[4:-1])
            variables.setdefault(words[3], []).append((".".join(scopes), name, width))
        elif keyword == "$enddefinitions":
            break
        elif keyword in ("$date", "$version", "$comment"):
            continue
        else:
            fail(f"{path}: header line '{' '.join(words)}' not understood")
    else:
        fail(f"{path}: no $enddefinitions, the dump is empty or cut short")
    if unit_ps is None:
        fail(f"{path}: no timescale")
    return unit_ps, variables


def bit_names(name, width):
    """Net names of a variable's bits, most significant first."""
    if width == 1:
        return [re.sub(r"\[0:0\]$", "", name)]
    match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", name)
    if not match:
        fail(f"variable {name} of width {width} has no range")
    base, left, right = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if left >= right else 1
    bits = [f"{base}[{index}]" for index in range(left, right + step, step)]
    if len(bits) != width:
        fail(f"variable {name} declares width {width}")
    return bits


def changes(stream, path):
    """Yield (time, [(identifier, value)]) for each time step of the dump's body."""
    time = None
    step = []
    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line:
            continue
        first = line[0]
        if first == "#":
            if time is not None:
                yield time, step
            time = int(line[1:])
            step = []
        elif first in "01xXzZ":
            step.append((line[1:], first.lower()))
        elif first in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path}: body line {number} '{line}' not understood")
            step.append((parts[1], parts[0].lower()))
        elif line.startswith("$"):
            if line.split()[0] not in ("$dumpvars", "$dumpoff", "$dumpon", "$dumpall", "$end", "$comment"):
                fail(f"{path}: body line {number} '{line}' not understood")
        else:
            fail(f"{path}: body line {number} '{line}' not understood")
    if time is not None:
        yield time, step


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return pad * (width - len(value)) + value


def core_reason(level, in_flight, returned):
    if returned == 0:
        return "no result has been returned yet, so the tables may not be loaded"
    if in_flight:
        return f"{in_flight} operations are in flight"
    for name in IDLE_HIGH:
        if level[name] != "1":
            return f"{name} is {level[name]}"
    for name in ("iss_valid", "res_valid"):
        if level[name] != "0":
            return f"{name} is {level[name]}"
    return None


def ring_reason(level):
    for name in ("ring_in_valid", "ring_out_valid"):
        if level[name] != "0":
            return f"{name} is {level[name]}"
    return None


def quiet_stretches(states, end_time, rule):
    """Stretches (from, to) in which rule(state) gives no reason."""
    stretches = []
    since = None
    for time, core, ring in states:
        reason = rule(core, ring)
        if reason and since is not None:
            stretches.append((since, time))
            since = None
        elif not reason and since is None:
            since = time
    if since is not None:
        stretches.append((since, end_time))
    return stretches


def find_window(arguments):
    with open(arguments.dump) as stream:
        unit_ps, variables = read_header(stream, arguments.dump)
        ports = {}
        for identifier, entries in variables.items():
            for scope, name, width in entries:
                if name in WATCHED_PORTS and width == 1:
                    ports[identifier] = name
        missing = set(WATCHED_PORTS) - set(ports.values())
        if missing:
            fail(f"{arguments.dump}: no {', '.join(sorted(missing))}")

        # (time, core reason, ring reason) wherever either changes
        level = {name: "x" for name in WATCHED_PORTS}
        accepted = returned = 0
        edges = []
        packets = []
        states = []
        end_time = 0
        for time, step in changes(stream, arguments.dump):
            end_time = time
            new = dict(level)
            for identifier, value in step:
                if identifier in ports:
                    new[ports[identifier]] = value
            # a handshake counts with the values held before the edge
            if level["clk"] == "0" and new["clk"] == "1":
                edges.append(time)
                if level["iss_valid"] == "1" and level["iss_ready"] == "1":
                    accepted += 1
                if level["res_valid"] == "1" and level["res_ready"] == "1":
                    returned += 1
            if level["ring_in_valid"] != "1" and new["ring_in_valid"] == "1":
                packets.append(time)
            level = new
            state = (core_reason(level, accepted - returned, returned), ring_reason(level))
            if not states or states[-1][1:] != state:
                states.append((time,) + state)
    if len(edges) < 2:
        fail(f"{arguments.dump}: fewer than two clk edges")
    period = (edges[-1] - edges[0]) / (len(edges) - 1)
    to_ns = unit_ps / 1000.0

    def cycles(low, high):
        return (high - low) / period

    def whole_cycles(low, high):
        inside = [edge for edge in edges if low <= edge <= high]
        return (inside[0], inside[-1]) if len(inside) >= 2 else None

    core_only = quiet_stretches(states, end_time, lambda core, ring: core)
    both = quiet_stretches(states, end_time, lambda core, ring: core or ring)
    if core_only:
        low, high = max(core_only, key=lambda stretch: stretch[1] - stretch[0])
        count = sum(1 for packet in packets if low <= packet <= high)
        print(f"longest stretch with no operation in flight: {low * to_ns:.3f} to {high * to_ns:.3f} ns, "
              f"{cycles(low, high):.1f} clk cycles, with {count} ring packets")

    if arguments.window == "workload":
        figures = {}
        with open(arguments.log) as log:
            for line in log:
                match = FIGURE.match(line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
        if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
            fail(f"{arguments.log}: no workload_start_ns or workload_end_ns figure")
        start = figures["workload_start_ns"] / to_ns
        end = figures["workload_end_ns"] / to_ns
        kind = "workload window from the bench's figures"
    elif arguments.window == "idle":
        if not both:
            fail("no stretch after the first result with no operation in flight and no ring packet")
        low, high = max(both, key=lambda stretch: stretch[1] - stretch[0])
        print(f"longest stretch with no operation in flight and no ring packet: {low * to_ns:.3f} to "
              f"{high * to_ns:.3f} ns, {cycles(low, high):.1f} clk cycles")
        edges_inside = whole_cycles(low + arguments.settle * period, high)
        if edges_inside is None:
            fail(f"that stretch holds no whole clk cycle after {arguments.settle} cycles of settling")
        start, end = edges_inside
        kind = f"idle window, whole clk cycles after {arguments.settle} cycles of settling"
    else:
        match = re.fullmatch(r"([\d.]+):([\d.]+)", arguments.window)
        if not match:
            fail(f"window '{arguments.window}' is neither idle, workload nor FROM_NS:TO_NS")
        start = float(match.group(1)) / to_ns
        end = float(match.group(2)) / to_ns
        kind = "idle window given by hand"
    if end <= start:
        fail(f"empty window {start * to_ns:.3f} to {end * to_ns:.3f} ns")
    if end > end_time:
        fail(f"window {start * to_ns:.3f} to {end * to_ns:.3f} ns ends after the run, at {end_time * to_ns:.3f} ns")
    length = cycles(start, end)

    # an idle window holds no operation, handshake, ring packet or reset
    if arguments.window != "workload":
        for index, (time, core, ring) in enumerate(states):
            following = states[index + 1][0] if index + 1 < len(states) else end_time + 1
            if following > start and time < end and (core or ring):
                fail(f"the unit is not idle from {max(time, start) * to_ns:.3f} ns, inside the window "
                     f"{start * to_ns:.3f} to {end * to_ns:.3f} ns: {core or ring}")
        if length < arguments.min_cycles:
            fail(f"window {start * to_ns:.3f} to {end * to_ns:.3f} ns is {length:.1f} clk cycles, "
                 f"under the minimum of {arguments.min_cycles:g}")

    print(f"{kind}: {start * to_ns:.3f} to {end * to_ns:.3f} ns, {length:.1f} clk cycles "
          f"of {period * to_ns:.3f} ns")
    print(f"{accepted} operations accepted and {returned} results returned in the run")
    with open(arguments.out, "w") as out:
        out.write(f"{start * to_ns:.3f} {end * to_ns:.3f} {'workload' if arguments.window == 'workload' else 'idle'}\n")


def activity(arguments):
    with open(arguments.window_file) as stream:
        fields = stream.read().split()
    if len(fields) != 3 or fields[2] not in ("idle", "workload"):
        fail(f"{arguments.window_file}: expected 'FROM_NS TO_NS idle|workload'")
    start_ns, end_ns = float(fields[0]), float(fields[1])
    must_idle = fields[2] == "idle"

    with open(arguments.dump) as stream:
        unit_ps, variables = read_header(stream, arguments.dump)
        start = start_ns * 1000.0 / unit_ps
        end = end_ns * 1000.0 / unit_ps

        # one record a bit: [names, value, since, high time, transitions]
        records = {}
        for identifier, entries in variables.items():
            bits = None
            for scope, name, width in entries:
                if scope != arguments.scope:
                    continue
                names = bit_names(name, width)
                if bits is None:
                    bits = [[[bit], "x", start, 0.0, 0.0] for bit in names]
                elif len(bits) == width:
                    for record, bit in zip(bits, names):
                        record[0].append(bit)
                else:
                    fail(f"{arguments.dump}: identifier {identifier} has two widths")
            if bits is not None:
                records[identifier] = bits
        if not records:
            fail(f"{arguments.dump}: no variable in scope {arguments.scope}")
        watched = {}
        for identifier, bits in records.items():
            for bit in bits:
                for name in bit[0]:
                    if name in IDLE_LOW or name in IDLE_HIGH:
                        watched[name] = bit
        if must_idle and set(watched) != set(IDLE_LOW) | set(IDLE_HIGH):
            fail(f"{arguments.dump}: the ports {', '.join(sorted(set(IDLE_LOW + IDLE_HIGH) - set(watched)))} "
                 "are not in the dump")

        first_time = None
        last_time = None
        for time, step in changes(stream, arguments.dump):
            if first_time is None:
                first_time = time
            last_time = time
            if time > end:
                break
            inside = time > start
            for identifier, value in step:
                bits = records.get(identifier)
                if bits is None:
                    continue
                value = widen(value, len(bits))
                for bit, new in zip(bits, value):
                    old = bit[1]
                    if new == old:
                        continue
                    if inside:
                        if old == "1":
                            bit[3] += time - bit[2]
                        # as the timer counts: a step to or from x or z is half a transition
                        bit[4] += 0.5 if "x" in (old, new) or "z" in (old, new) else 1.0
                    bit[1] = new
                    bit[2] = max(time, start)
            if must_idle and inside:
                for name in IDLE_LOW:
                    if watched[name][1] != "0":
                        fail(f"{name} is {watched[name][1]} at {time * unit_ps / 1000:.3f} ns, inside the window "
                             f"{start_ns:.3f} to {end_ns:.3f} ns: the unit is not idle there")
                for name in IDLE_HIGH:
                    if watched[name][1] != "1":
                        fail(f"{name} is {watched[name][1]} at {time * unit_ps / 1000:.3f} ns, inside the window "
                             f"{start_ns:.3f} to {end_ns:.3f} ns: a reset is asserted there")
    if first_time is None or first_time > start:
        fail(f"{arguments.dump}: the dump starts after the window's start, {start_ns:.3f} ns")
    if last_time is None or last_time < end:
        fail(f"{arguments.dump}: the dump ends before the window's end, {end_ns:.3f} ns")
    if must_idle:
        for name in IDLE_LOW:
            if watched[name][1] != "0":
                fail(f"{name} is {watched[name][1]} at the start of the window {start_ns:.3f} ns")

    span = end - start
    span_ns = span * unit_ps / 1000.0
    unknown = 0
    written = 0
    with open(arguments.out, "w") as out:
        out.write(f"# window {start_ns:.3f} {end_ns:.3f} ns\n")
        for bits in records.values():
            for names, value, since, high, transitions in bits:
                if value == "1":
                    high += end - since
                if value in "xz":
                    unknown += 1
                for name in names:
                    out.write(f"{name} {transitions / span_ns:.6g} {high / span:.6g}\n")
                    written += 1
    print(f"activity of {written} nets over {span_ns:.1f} ns, {start_ns:.3f} to {end_ns:.3f} ns; "
          f"{unknown} end the window unknown")


def main():
    parser = argparse.ArgumentParser(description="idle window and per-net activity from the simulator's dumps")
    commands = parser.add_subparsers(dest="command", required=True)

    find = commands.add_parser("find", help="choose the window from a dump of the ports")
    find.add_argument("dump")
    find.add_argument("--log", required=True, help="the bench's log, for the workload figures")
    find.add_argument("--window", default="idle", help="idle, workload or FROM_NS:TO_NS")
    find.add_argument("--settle", type=int, default=4, help="clk cycles left out after the last port activity")
    find.add_argument("--min-cycles", type=float, default=16.0)
    find.add_argument("--out", required=True)

    nets = commands.add_parser("activity", help="transition density and duty of each net in the window")
    nets.add_argument("dump")
    nets.add_argument("--window-file", required=True)
    nets.add_argument("--scope", default="ddsu_tb.dut")
    nets.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "find":
        find_window(arguments)
    else:
        activity(arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""handoff_sdc.py MODE.sdc --pins PINS -o OUT: a mode's constraints as one file that stands
alone, for the hand-off set and for sign-off (doc/design_review.rst, C3).

Every 'source' of a project file is written in place. The sign-off helper file is left
out, and each '[at_mean_arrival CLOCK]' becomes '-clock CLOCK -reference_pin PIN', with
the register clock pin that scripts/reference_pins.tcl found on the routed tree, so
that each port delay counts from the same register at every corner. That register's
clock lies a few ps from the mean arrival, on either side, so every port delay on such
a clock is tightened by --margin-ps: maximum delays grow by it and minimum delays
shrink by it, and each budget then holds at every corner against the mean as well."""
import argparse
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
EDGE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-add_delay\s+)?-(max|min)\s+)(-?[\d.]+)(\s.*)$")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(2)


def read_pins(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) < 2 or not re.fullmatch(r"[\w.$\\\[\]/]+", fields[1]):
            fail(f"{path}:{number}: line not understood: {line}")
        pins[fields[0]] = fields[1]
    if not pins:
        fail(f"no pins in {path}")
    return pins


def tighten(line, path, edges, margin):
    """a port delay on a mean-arrival variable, moved by the margin toward the stricter side"""
    match = DELAY.match(line)
    if not match:
        if re.search(r"set_(input|output)_delay", line) and "$" in line:
            fail(f"{path}: a port delay that is not understood: {line}")
        return line
    head, kind, variable, side, value, tail = match.groups()
    if variable not in edges:
        fail(f"{path}: port delay on ${variable}, which is not set from at_mean_arrival: {line}")
    sign = 1 if side == "max" else -1
    moved = float(value) + sign * margin
    return f"{head}{moved:g}{tail}"


def expand(path, pins, used, seen, out, edges, margin, dropped):
    if path in seen:
        fail(f"{path} sources itself")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    out.append(f"# from {path}")
    for line in lines:
        match = SOURCE.match(line)
        if match and match.group(1) == HELPER:
            out.append(f"# ({HELPER} is not needed: the reference pins below stand for the mean arrival)")
            continue
        if match:
            expand(match.group(1), pins, used, seen | {path}, out, edges, margin, dropped)
            continue
        if "source" in line.split("#")[0].split():
            fail(f"{path}: a source that is not a line of its own: {line}")

        def arrival(found):
            clock = found.group(1)
            if clock not in pins:
                fail(f"{path}: no reference pin for clock {clock}")
            used.add(clock)
            name = pins[clock].replace("[", "\\[").replace("]", "\\]")
            return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, name)

        view = next((name for name in dropped if re.search(rf"\b{name}\b", line.split("#")[0])), None)
        if view:
            dropped[view] += 1
            out.append(f"# ({view} is not in this design: '{line.strip()}' left out)")
            continue
        edge = EDGE.match(line)
        if edge:
            edges[edge.group(1)] = edge.group(2)
        line = tighten(ARRIVAL.sub(arrival, line), path, edges, margin)
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail(f"{path}: a mean-arrival call that is not '[at_mean_arrival CLOCK]': {line}")
        out.append(line)
    out.append(f"# end of {path}")


parser = argparse.ArgumentParser(description="stand-alone constraints of one mode for the hand-off set")
parser.add_argument("sdc", help="the mode's constraint file, run from the project folder")
parser.add_argument("--pins", required=True, help="clock and register clock pin a line (scripts/reference_pins.tcl)")
parser.add_argument("--margin-ps", type=float, required=True,
                    help="tightening of every port delay that counts from a reference pin")
parser.add_argument("--drop-view", action="append", default=[], metavar="CELL",
                    help="leave out the lines that name this macro view, which the design does not use")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

pins = read_pins(args.pins)
used = set()
if args.margin_ps < 0:
    fail("--margin-ps must not be negative")
lines = [f"# generated by scripts/handoff_sdc.py from {args.sdc} and the reference pins of the routed tree;",
         "# do not edit: make writes it again and compares it with the committed copy",
         f"# Port delays count from one register clock pin of the routed tree, and are {args.margin_ps:g} ps",
         "# stricter than the budgets below them (maximum delays longer, minimum delays shorter), so",
         "# that each budget holds at every corner against the mean clock arrival too."]
dropped = {name: 0 for name in args.drop_view}
expand(os.path.normpath(args.sdc), pins, used, set(), lines, {}, args.margin_ps, dropped)
if any(count == 0 for count in dropped.values()):
    fail(f"--drop-view names a view that {args.sdc} never uses: {' '.join(n for n, c in dropped.items() if not c)}")
if used != set(pins):
    fail(f"reference pins given for clocks that {args.sdc} never measures: {' '.join(sorted(set(pins) - used))}")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")

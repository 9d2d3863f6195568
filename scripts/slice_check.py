#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"slice_check: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser(description="judge the slice report of a routed database")
parser.add_argument("report", help="the slice script's report")
parser.add_argument("--limit", type=float, default=2.0, help="um from the assigned site")
parser.add_argument("--columns", type=int, default=20)
args = parser.parse_args()

try:
    with open(args.report) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(str(error))

# column boxes, then registers, then the count
boxes = {}
registers = []
count = None
section = None
for line in lines:
    if match := re.match(r"registers (\d+), worst distance", line):
        count = int(match.group(1))
    elif line.startswith("column"):
        section = "columns"
    elif line.startswith("register"):
        section = "registers"
    elif section == "columns" and line.strip():
        fields = line.split()
        try:
            column = int(fields[0])
            box = [float(v) for v in fields[1:]]
        except (ValueError, IndexError):
            fail(f"column line not understood: {line}")
        if len(fields) != 5 or column in boxes:
            fail(f"column line not understood: {line}")
        boxes[column] = box
    elif section == "registers" and line.strip():
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+(missing|[\d.]+)$", line)
        if not match:
            fail(f"register line not understood: {line}")
        name, band, column, distance = match.groups()
        registers.append((name, int(column), None if distance == "missing" else float(distance)))

if count is None or not boxes or not registers:
    fail("report lacks the column table, the register table or the count")
if count != len(registers):
    fail(f"report counts {count} registers but lists {len(registers)}")

missing = [name for name, _, distance in registers if distance is None]
far = [(name, distance) for name, _, distance in registers if distance is not None and distance > args.limit]
worst = max((d for _, _, d in registers if d is not None), default=0.0)
expected = set(range(args.columns))

print(f"{'column':>6} {'x_min':>9} {'y_min':>9} {'x_max':>9} {'y_max':>9} {'registers':>9}")
for column in sorted(boxes):
    members = sum(1 for _, c, _ in registers if c == column)
    print(f"{column:6d} " + " ".join(f"{v:9.3f}" for v in boxes[column]) + f" {members:9d}")
for name, distance in far[:10]:
    print(f"{name} is {distance:.3f} um from its site")
for name in missing[:10]:
    print(f"{name} is missing")

problems = len(far) + len(missing)
if set(boxes) != expected:
    problems += 1
    print(f"columns {sorted(set(boxes) ^ expected)} missing or unexpected")

# overlapping columns
tolerance = 0.01
overlaps = 0
ordered = sorted(boxes)
for index, first in enumerate(ordered):
    for second in ordered[index + 1:]:
        width = min(boxes[first][2], boxes[second][2]) - max(boxes[first][0], boxes[second][0])
        height = min(boxes[first][3], boxes[second][3]) - max(boxes[first][1], boxes[second][1])
        if width > 0.0005 and height > 0.0005:
            overlaps += 1
            print(f"columns {first} and {second} overlap by {width:.3f} um")

# digit order, west to east
disorders = 0
for west, east in zip(ordered, ordered[1:]):
    if boxes[east][0] + boxes[east][2] <= boxes[west][0] + boxes[west][2]:
        disorders += 1
        print(f"column {east} is not east of column {west}")

# pitch slots: the pitch is fitted from the boxes, since the make rule passes only the column count
outside = 0
centres = [(boxes[column][0] + boxes[column][2]) / 2 for column in ordered]
if len(ordered) < 2:
    outside += 1
    print("too few columns to fit a pitch")
else:
    mean_column = sum(ordered) / len(ordered)
    mean_centre = sum(centres) / len(centres)
    spread = sum((column - mean_column) ** 2 for column in ordered)
    pitch = sum((column - mean_column) * (centre - mean_centre)
                for column, centre in zip(ordered, centres)) / spread
    if pitch <= 0:
        outside += 1
        print(f"fitted pitch {pitch:.3f} um is not positive")
    else:
        for column in ordered:
            centre = mean_centre + pitch * (column - mean_column)
            left = centre - pitch / 2
            right = centre + pitch / 2
            excess = max(left - boxes[column][0], boxes[column][2] - right)
            if excess > tolerance:
                outside += 1
                print(f"column {column} leaves its slot {left:.3f} to {right:.3f} um "
                      f"(pitch {pitch:.3f} um) by {excess:.3f} um")
problems += overlaps + disorders + outside

verdict = "PASS" if problems == 0 else "FAIL"
counts = f"far {len(far)}, missing {len(missing)}"
if overlaps or disorders or outside:
    counts += f", overlapping {overlaps}, out of order {disorders}, out of slot {outside}"
print(f"registers {len(registers)}, worst {worst:.3f} um, limit {args.limit:g} um, "
      f"{counts}: slice {verdict}")
sys.exit(0 if verdict == "PASS" else 1)

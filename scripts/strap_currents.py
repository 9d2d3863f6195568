#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def fail(message):
    print(f"strap_currents: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser(description="current into each M9 strap end, from the drop analysis's current file")
parser.add_argument("currents", help="NET.current.csv of the sign-off drop analysis")
parser.add_argument("--config", required=True, help="the sign-off configuration, whose [power] sources name the strap ends")
parser.add_argument("--net", required=True)
args = parser.parse_args()

try:
    text = open(args.config).read()
except OSError as error:
    fail(str(error))
match = re.search(rf"^sources\.{args.net}\s*=\s*\[(.*?)^\]", text, re.S | re.M)
if not match:
    fail(f"{args.config} gives no sources.{args.net}")
sources = [(layer, float(x), float(y)) for layer, x, y in re.findall(r'\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]', match.group(1))]
if not sources:
    fail(f"no source points read for {args.net}")

# The analysis feeds each source over a 1.6 um square at the die edge, so a
# strap end's current is what crosses that square's border.
half = 0.8
die_top = max(y for _, _, y in sources) + 0.1


def square(source):
    layer, x, y = source
    bottom = 0.0 if y < die_top / 2 else die_top - 2 * half
    return layer, x - half, bottom, x + half, bottom + 2 * half


def inside(end, box):
    layer, left, bottom, right, top = box
    return end[0] == layer and left - 1e-6 <= end[1] <= right + 1e-6 and bottom - 1e-6 <= end[2] <= top + 1e-6


boxes = {source: square(source) for source in sources}
totals = {source: 0.0 for source in sources}
rows = 0
try:
    with open(args.currents) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            try:
                ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                        (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                current = abs(float(row["Current"]))
            except (KeyError, ValueError, TypeError):
                fail(f"row {rows} not understood: {row}")
            if ends[0][0] != "M9" and ends[1][0] != "M9":
                continue
            for source, box in boxes.items():
                if inside(ends[0], box) != inside(ends[1], box):
                    totals[source] += current
except OSError as error:
    fail(str(error))
if not rows:
    fail(f"no rows in {args.currents}")
unreached = [source for source, total in totals.items() if total == 0.0]
if unreached:
    fail(f"{len(unreached)} source points meet no segment, first {unreached[0]}")

print(f"{'x (um)':>8} {'y (um)':>8} {'mA':>7}")
for (layer, x, y), total in sorted(totals.items(), key=lambda item: (item[0][2], item[0][1])):
    print(f"{x:8.3f} {y:8.3f} {1000 * total:7.3f}")
values = [1000 * total for total in totals.values()]
print(f"{args.net}: {len(values)} strap ends, {sum(values):.2f} mA in all, mean {sum(values) / len(values):.3f} mA, "
      f"most {max(values):.3f} mA")

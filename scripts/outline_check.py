#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNSWAPPED_FLOP = re.compile(r"^DFF[HL]Q")


def fail(message):
    print(f"outline_check: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


parser = argparse.ArgumentParser(description="outline and starting utilization of a floorplan")
parser.add_argument("def_file", help="floorplan DEF, after the scan swap")
parser.add_argument("lefs", nargs="+", help="cell and macro LEFs")
parser.add_argument("--aspect", type=float, default=1.5)
parser.add_argument("--aspect-tolerance", type=float, default=0.01, help="relative")
parser.add_argument("--utilization", type=float, default=54.0, help="percent")
parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
args = parser.parse_args()

# cell sizes
sizes = {}
classes = {}
sites = {}
for lef in args.lefs:
    text = read(lef)
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if size and kind:
            sizes[name] = float(size.group(1)) * float(size.group(2))
            classes[name] = kind.group(1)
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sites[name] = (float(size.group(1)), float(size.group(2)))
if not sizes:
    fail("no MACRO with SIZE and CLASS in the LEFs")

# die and rows
text = read(args.def_file)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not units or not die:
    fail("DEF has no UNITS or no rectangular DIEAREA")
scale = float(units.group(1))
die_box = [int(v) / scale for v in die.groups()]

rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
if not rows:
    fail("DEF has no ROW")
core_box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        fail(f"site {site} is in no LEF given")
    site_w, site_h = sites[site]
    x, y = int(x) / scale, int(y) / scale
    width = site_w if int(count_x) == 1 else (int(count_x) - 1) * int(step_x) / scale + site_w
    height = site_h if int(count_y) == 1 else (int(count_y) - 1) * int(step_y) / scale + site_h
    core_box = [min(core_box[0], x), min(core_box[1], y),
                max(core_box[2], x + width), max(core_box[3], y + height)]

# instance areas
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail("DEF has no COMPONENTS section")
masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
if len(masters) != int(section.group(1)):
    fail(f"COMPONENTS declares {section.group(1)} but {len(masters)} were read")
unknown = sorted({m for m in masters if m not in sizes})
if unknown:
    fail(f"{len(unknown)} masters in no LEF given, such as {unknown[0]}")
cell_area = sum(sizes[m] for m in masters if classes[m] == "CORE" and not PHYSICAL_ONLY.match(m))
macro_area = sum(sizes[m] for m in masters if classes[m] == "BLOCK")
unswapped = sum(1 for m in masters if UNSWAPPED_FLOP.match(m))
if unswapped:
    fail(f"{unswapped} flops are not scan flops yet; give the DEF after the scan swap")

# figures
results = []


def judge(name, value, target, tolerance, text_value):
    verdict = "PASS" if abs(value - target) <= tolerance else "FAIL"
    results.append(verdict)
    print(f"{name:24} {text_value:>22}  target {target:g} +/- {tolerance:g}  {verdict}")


for label, box in (("die", die_box), ("core", core_box)):
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"{label:24} {width:10.3f} x {height:9.3f} um")
    judge(f"{label}_aspect (x/y)", width / height, args.aspect,
          args.aspect * args.aspect_tolerance, f"{width / height:.4f}")
core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"{'standard cell area':24} {cell_area:14.1f} um2")
print(f"{'macro area':24} {macro_area:14.1f} um2")
print(f"{'core area':24} {core_area:14.1f} um2")
judge("utilization_pct", utilization, args.utilization, args.utilization_tolerance, f"{utilization:.2f}")

verdict = "PASS" if all(r == "PASS" for r in results) else "FAIL"
print(f"outline {verdict}")
sys.exit(0 if verdict == "PASS" else 1)

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(message):
    print(f"slvt_share: {message}", file=sys.stderr)
    sys.exit(2)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        fail(f"COMPONENTS declares {section.group(1)} but {sum(masters.values())} were read")
    return masters


def netlist_masters(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        cells = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
        modules[name] = cells
    if not modules:
        fail("no module in the netlist")

    # hierarchical netlists count each submodule once per instance
    instanced = {cell for cells in modules.values() for cell in cells if cell in modules}
    tops = [name for name in modules if name not in instanced]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")

    def flatten(name):
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in flatten(cell).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return flatten(tops[0])


parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
parser.add_argument("design", help="netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=35.0, help="percent")
args = parser.parse_args()

try:
    with open(args.design) as handle:
        text = handle.read()
except OSError as error:
    fail(str(error))

is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) is not None
masters = def_masters(text) if is_def else netlist_masters(text)

logic = Counter({m: n for m, n in masters.items()
                 if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m)})
total = sum(logic.values())
if total == 0:
    fail(f"no standard cells found in {args.design}")
by_threshold = Counter()
for master, count in logic.items():
    by_threshold[master.rsplit("_", 1)[1]] += count
slvt = sum(n for m, n in logic.items() if "_SL" in m)
share = 100.0 * slvt / total
skipped = sum(masters.values()) - total

for threshold in sorted(by_threshold):
    print(f"{threshold:6} {by_threshold[threshold]:8d}  {100.0 * by_threshold[threshold] / total:5.1f}%")
print(f"standard cells {total}, SLVT {slvt}, not counted {skipped} (macros, taps, fill, decap)")
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"slvt_share_pct {share:.1f} limit {args.limit:.1f} {verdict}")
sys.exit(0 if verdict == "PASS" else 1)

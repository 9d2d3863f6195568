#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

SRAM = os.environ.get("SRAM_MASTER", "fakeram_256x64")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FIGURES = [("power (mW)", "power_mw"), ("internal (mW)", "internal_power_mw"),
           ("switching (mW)", "switching_power_mw"), ("leakage (mW)", "leakage_power_mw"),
           ("clock (mW)", "clock_power_mw"), ("sequential (mW)", "sequential_power_mw"),
           ("combinational (mW)", "combinational_power_mw"), ("macros (mW)", "macro_power_mw")]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def column(folder):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.loads(read(path))["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figures")
    for key in [key for label, key in FIGURES] + ["workload_ns", "ir_drop_pct", "wire_length_um"]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")

    # power_mw and macro_power_mw add the limits' 1.5 mW for each SRAM, and instances.tsv does not
    values = {label: f"{figures[key]:.3f}" for label, key in FIGURES}

    path = os.path.join(folder, "power", "instances.tsv")
    rows = list(csv.DictReader(read(path).splitlines(), delimiter="\t"))
    if not rows or not {"instance", "cell", "leakage_w", "total_w"} <= set(rows[0]):
        fail(f"{path} has no instance rows")
    try:
        srams = {row["instance"]: float(row["total_w"]) for row in rows if row["cell"] == SRAM}
        gates = sum(float(row["total_w"]) for row in rows if row["cell"].startswith("ICG"))
        leakage = sum(float(row["leakage_w"]) for row in rows if row["cell"] != SRAM)
    except (TypeError, ValueError):
        fail(f"{path} has a row without a number")
    if not srams:
        fail(f"{path} has no {SRAM} instance")
    for name, total in srams.items():
        values[f"{name} (mW)"] = f"{total * 1e3:.3f}"
    values["clock gates (mW)"] = f"{gates * 1e3:.4f}"
    values["standard-cell leakage (mW)"] = f"{leakage * 1e3:.3f}"

    # entries are {toggles per second, duty} (clk reads 1.8e9 at 1.111 ns), and half the toggles rise
    path = os.path.join(folder, "activity", "activity.tcl")
    rates = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            try:
                rates[match.group(1)] = float(match.group(2))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot read {line[:80]}")
    window = figures["workload_ns"]
    for name in srams:
        if f"{name}.clk" not in rates:
            fail(f"{path} has no activity for {name}.clk")
        values[f"{name} clock rising edges"] = f"{rates[name + '.clk'] * window * 1e-9 / 2:,.0f}"

    values["power window (ns)"] = f"{window:,.1f}"
    values["IR drop (%)"] = f"{figures['ir_drop_pct']:.2f}"
    values["wire length (um)"] = f"{figures['wire_length_um']:,.0f}"
    return values


parser = argparse.ArgumentParser(description="power figures of sign-off runs as a list-table")
parser.add_argument("folders", nargs="+", metavar="FOLDER", help="build/signoff/NAME")
parser.add_argument("--slvt", action="append", default=[], metavar="PCT", help="SLVT share, once per folder")
parser.add_argument("--cell-area", action="append", default=[], metavar="UM2", help="cell area, once per folder")
args = parser.parse_args()

for option, given in (("--slvt", args.slvt), ("--cell-area", args.cell_area)):
    if given and len(given) != len(args.folders):
        fail(f"{option} needs one value for each of {len(args.folders)} folders, not {len(given)}")

columns = [column(folder) for folder in args.folders]
for index, values in enumerate(columns):
    if args.slvt:
        values["SLVT share (%)"] = args.slvt[index]
    if args.cell_area:
        values["cell area (um2)"] = args.cell_area[index]

labels = []
for values in columns:
    labels += [label for label in values if label not in labels]

print(".. list-table::\n   :header-rows: 1\n")
print("   * - figure")
for folder in args.folders:
    print(f"     - {os.path.basename(os.path.normpath(folder))}")
for label in labels:
    print(f"   * - {label}")
    for values in columns:
        print(f"     - {values.get(label, '')}")

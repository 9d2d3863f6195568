#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="the new flops' clock arrivals beside those of the registers they extend")
parser.add_argument("eco_report", help="the ECO script's report, with its clock lines")
parser.add_argument("clock_reports", nargs="+", help="clock reports of the ECO's layout")
args = parser.parse_args()


def fail(message):
    print(f"new_sinks: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


hookups = re.findall(r"^clock (\S+) (\S+) (\S+)$", read(args.eco_report), re.M)
if not hookups:
    fail(f"no clock line in {args.eco_report}")

arrivals = {}
for path in args.clock_reports:
    for pin, kind, slow, fast in re.findall(r"^(\S+/CLK)\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", read(path), re.M):
        arrivals[pin.replace("\\", "")] = (float(slow), float(fast))
if not arrivals:
    fail("no clock pin rows in the clock reports")

print(f"{'new flop':<22} {'SS ps':>7} {'FF ps':>7}   {'register it extends':<40} {'SS ps':>7} {'FF ps':>7}  clock net")
missing = 0
for flop, register, net in hookups:
    new = arrivals.get(f"{flop}/CLK")
    old = arrivals.get(f"{register.replace(chr(92), '')}/CLK")
    if new is None or old is None:
        print(f"{flop}: no arrival for {flop if new is None else register} in the clock reports")
        missing += 1
        continue
    print(f"{flop:<22} {new[0]:7.1f} {new[1]:7.1f}   {register.replace(chr(92), ''):<40} {old[0]:7.1f} {old[1]:7.1f}  {net}")
if missing:
    fail(f"{missing} new flops without a clock arrival")
print(f"new_sinks: {len(hookups)} new flops on the clock nets of the registers they extend")

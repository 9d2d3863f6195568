#!/usr/bin/env python3
# edge_sources.py ROUTED.def MARGIN_UM: the power.sources of a feed at both
# ends of every M9 strap, for the sign-off configuration
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: edge_sources.py ROUTED.def MARGIN_UM")
text = open(sys.argv[1]).read()
margin = float(sys.argv[2])

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_bottom = int(die.group(2)) / units
die_top = int(die.group(4)) / units
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

for net in ("VDD", "VSS"):
    start = re.search(r"^\s*- %s\b" % net, special, re.M)
    if not start:
        sys.exit("edge_sources: no special net %s" % net)
    body = special[start.start():special.index(";", start.start())]
    straps = re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body)
    if not straps:
        sys.exit("edge_sources: no M9 strap on %s" % net)
    points = []
    for width, x1, y1, x2, y2 in sorted(straps, key=lambda strap: int(strap[1])):
        if x1 != x2:
            sys.exit("edge_sources: %s has an M9 strap that is not north-south" % net)
        low, high = sorted((int(y1) / units, int(y2) / units))
        if low - die_bottom > margin or die_top - high > margin:
            sys.exit("edge_sources: an M9 strap of %s at x = %.3f stops short of an edge" % (net, int(x1) / units))
        x = int(x1) / units
        points.append('["M9", %.3f, %.3f]' % (x, max(low, die_bottom + margin)))
        points.append('["M9", %.3f, %.3f]' % (x, min(high, die_top - margin)))
    print("sources.%s = [" % net)
    for index in range(0, len(points), 4):
        print("    " + ", ".join(points[index:index + 4]) + ",")
    print("]")

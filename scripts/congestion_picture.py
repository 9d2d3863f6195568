import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import SRAM, Canvas, band_of, fail, inputs, read_def, read_lefs

SCRIPT = "congestion_picture"
report_path, def_path, png_path, lef_dir = inputs(
    SCRIPT, globals(), "klayout -zz -r congestion_picture.py -rd report=RPT -rd def=DEF -rd png=PNG [-rd lef_dir=DIR]",
    ("report", "def", "png"), {"report": "file", "def": "file"})

# congested gcells
# The router's report names no layer ("on Layer -") because overflow is
# counted on the 2D grid, so such entries are keyed by direction instead.
entries = []
kind = None
for number, line in enumerate(open(report_path), 1):
    line = line.strip()
    if match := re.match(r"violation type:\s*(\w+)", line):
        kind = match.group(1).lower()
    elif match := re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", line):
        if kind is None:
            fail(SCRIPT, "%s:%d: bbox before any violation type" % (report_path, number))
        key = kind if match.group(5) == "-" else match.group(5)
        entries.append((key, pya.DBox(*[float(v) for v in match.groups()[:4]])))
        kind = None
    elif line and not re.match(r"(srcs|comment):", line):
        fail(SCRIPT, "%s:%d: line not understood: %s" % (report_path, number, line))
if not entries:
    fail(SCRIPT, "no congested gcells in " + report_path)

# die, rows and components
sizes, classes = read_lefs(SCRIPT, lef_dir)
text, units, die, cells = read_def(SCRIPT, def_path, sizes)
rows = [[int(v) for v in match] for match in re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
if not rows:
    fail(SCRIPT, "no rows in " + def_path)
core_left = min(x for x, count, step in rows) / units
core_right = max(x + count * step for x, count, step in rows) / units
srams = [(name, box) for name, master, box in cells if master == SRAM]

# regions: the SRAMs in a row along the north edge, or upright at the east edge
port_edge = core_left + 0.22 * (core_right - core_left)
upright = bool(srams) and all(box.height() > box.width() for name, box in srams)
sram_edge = min((box.left if upright else box.bottom) for name, box in srams)
regions = ("port band", "SRAM column" if upright else "SRAM row", "digit columns")


def region_of(box):
    center = box.center()
    if center.x < port_edge:
        return regions[0]
    if (center.x if upright else center.y) >= sram_edge:
        return regions[1]
    return regions[2]


counts = {}
for key, box in entries:
    counts.setdefault(key, dict.fromkeys(regions, 0))[region_of(box)] += 1
keys = sorted(counts)
print("congestion_picture: %s, %d entries on %d gcells" % (report_path, len(entries), len({box for key, box in entries})))
print("port band x < %.2f um, %s %s >= %.2f um" % (port_edge, regions[1], "x" if upright else "y", sram_edge))
print("%-12s %10s %10s %14s %8s" % (("layer",) + regions + ("total",)))
for key in keys:
    print("%-12s %10d %10d %14d %8d" % ((key,) + tuple(counts[key][r] for r in regions) + (sum(counts[key].values()),)))
print("%-12s %10d %10d %14d %8d" % (("all",) + tuple(sum(counts[k][r] for k in keys) for r in regions) + (len(entries),)))

canvas = Canvas()
layer = canvas.layer

# drawn in list order, so the last entry sits on top
die_layer = layer(1, 0x000000, fill=1, width=2)
band_layers = [layer(10 + band, color) for band, color in enumerate((0xc8d8f0, 0xc8e8cc, 0xf8e0c0, 0xe0d0ec))]
palette = {"horizontal": 0xd00000, "vertical": 0x0040e0, "M2": 0xd00000, "M3": 0x0040e0, "M4": 0xe08000,
           "M5": 0x00a0a0, "M6": 0xa000c0, "M7": 0x40a000}
others = [0x804000, 0xe000e0, 0x008040, 0x606000]
congestion_layers = {key: layer(30 + index, palette.get(key, others[index % len(others)])) for index, key in enumerate(keys)}
region_layer = layer(50, 0x808080, fill=1, width=1)
sram_layer = layer(51, 0x404040, fill=1, width=2)
text_layer = layer(60, 0x000000)

left, bottom, right, top_edge = die
canvas.insert(die_layer, pya.DBox(*die))
canvas.insert(region_layer, pya.DBox(left, bottom, port_edge, top_edge))
if upright:
    canvas.insert(region_layer, pya.DBox(sram_edge, bottom, right, top_edge))
else:
    canvas.insert(region_layer, pya.DBox(port_edge, sram_edge, right, top_edge))

# slice bands, faint
for name, master, box in cells:
    band = band_of(name)
    if band is not None:
        canvas.insert(band_layers[band], box)

for name, box in srams:
    canvas.insert(sram_layer, box)
    canvas.text(text_layer, name, box.center().x, box.center().y, rotate=True)

for key, box in entries:
    canvas.insert(congestion_layers[key], box)

# legend below the die
legend = [([[congestion_layers[key]]], "%s %d" % (key, sum(counts[key].values()))) for key in keys]
legend += [([[band_layers[0]]], "numerator multiplier"), ([[band_layers[1]]], "slot operands"),
           ([[band_layers[2]]], "denominator multiplier"), ([[band_layers[3]]], "remainder path"),
           ([[region_layer]], "regions")]
y = canvas.legend(text_layer, legend, left, right, bottom)
canvas.save(png_path, pya.DBox(left - 1, y - 2, right + 1, top_edge + 1))
print("congestion_picture: wrote " + png_path)

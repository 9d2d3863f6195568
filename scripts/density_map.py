import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import SRAM, Canvas, fail, inputs, read_def, read_lefs

# density_map.py: the standard cells' density of a placed or routed DEF, over the core
# less the SRAMs with their halos, in bins of about 5 um, as a table and a picture
SCRIPT = "density_map"
def_path, png_path, lef_dir = inputs(
    SCRIPT, globals(), "klayout -zz -r density_map.py -rd def=DEF -rd png=PNG [-rd halo=UM] [-rd keepout=row|each] [-rd lef_dir=DIR]",
    ("def", "png"), {"def": "file"})
halo = float(globals().get("halo") or 2.16)
# keepout=row: the SRAMs' bounding box, a row with its channels (releases 1.0 to 1.4);
# keepout=each: each SRAM with its halo alone, where a channel holds logic
keepout_mode = globals().get("keepout") or "row"
if keepout_mode not in ("row", "each"):
    fail(SCRIPT, "keepout is '%s', not row or each" % keepout_mode)
PHYSICAL = re.compile(r"^(FILLER|DECAP)")

sizes, classes = read_lefs(SCRIPT, lef_dir)
text, units, die, cells = read_def(SCRIPT, def_path, sizes)
rows = [[int(v) for v in match] for match in
        re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
if not rows:
    fail(SCRIPT, "no rows in " + def_path)
core = pya.DBox(min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                max(r[0] + r[2] * r[3] for r in rows) / units, max(r[1] for r in rows) / units + 0.27)
# the SRAM row with its channels and halos is no room for logic, as in doc/plan.rst
rams = [box for name, master, box in cells if master == SRAM]
if not rams:
    fail(SCRIPT, "no SRAM in " + def_path)
if keepout_mode == "row":
    row = rams[0]
    for box in rams[1:]:
        row = row + box
    keepouts = [row.enlarged(halo, halo) & core]
    keepout_words = "SRAM row with channels and %.2f um halos" % halo
else:
    keepouts = [box.enlarged(halo, halo) & core for box in rams]
    for index, first in enumerate(keepouts):
        for second in keepouts[index + 1:]:
            if first.overlaps(second):
                fail(SCRIPT, "two SRAMs' halos overlap, so keepout=each would count their room twice")
    keepout_words = "%d SRAMs with %.2f um halos" % (len(rams), halo)
logic = [(name, master, box) for name, master, box in cells
         if master != SRAM and not PHYSICAL.match(master)]
if not logic:
    fail(SCRIPT, "no standard cells in " + def_path)

# bins: the core split into whole rows and an equal share of its width
bin_rows = 18
step_y = bin_rows * 0.27
count_y = int(round(core.height() / step_y))
count_x = int(round(core.width() / step_y))
step_x = core.width() / count_x
used = [[0.0] * count_x for _ in range(count_y)]
for name, master, box in logic:
    for iy in range(max(0, int((box.bottom - core.bottom) / step_y)), min(count_y, int((box.top - core.bottom) / step_y) + 1)):
        for ix in range(max(0, int((box.left - core.left) / step_x)), min(count_x, int((box.right - core.left) / step_x) + 1)):
            cell = pya.DBox(core.left + ix * step_x, core.bottom + iy * step_y,
                            core.left + (ix + 1) * step_x, core.bottom + (iy + 1) * step_y)
            used[iy][ix] += (box & cell).area()
bins = []
for iy in range(count_y):
    for ix in range(count_x):
        cell = pya.DBox(core.left + ix * step_x, core.bottom + iy * step_y,
                        core.left + (ix + 1) * step_x, core.bottom + (iy + 1) * step_y)
        free = cell.area() - sum((cell & keep).area() for keep in keepouts)
        if free > 0.25 * cell.area():
            bins.append((cell, used[iy][ix] / free))

cell_area = sum(box.area() for name, master, box in logic)
keepout_area = sum(keep.area() for keep in keepouts)
free_area = core.area() - keepout_area
print("density_map: %s" % def_path)
print("core %.3f x %.3f um, %.1f um2; %s %.1f um2; room %.1f um2"
      % (core.width(), core.height(), core.area(), keepout_words, keepout_area, free_area))
print("standard cells %d, %.1f um2: density %.1f%% of the room" % (len(logic), cell_area, 100 * cell_area / free_area))
levels = (0.5, 0.6, 0.7, 0.8, 0.9)
labels = ["below 50%", "50 to 60%", "60 to 70%", "70 to 80%", "80 to 90%", "90% and above"]
counts = [0] * len(labels)
for cell, density in bins:
    counts[sum(density >= level for level in levels)] += 1
print("bins of %.2f x %.2f um with at least a quarter free: %d" % (step_x, step_y, len(bins)))
for label, count in zip(labels, counts):
    print("  %-14s %5d  %5.1f%%" % (label, count, 100.0 * count / len(bins)))
ordered = sorted(density for cell, density in bins)
print("median %.1f%%, 90th percentile %.1f%%, highest %.1f%%" % (
    100 * ordered[len(ordered) // 2], 100 * ordered[int(0.9 * (len(ordered) - 1))], 100 * ordered[-1]))
worst = max(bins, key=lambda item: item[1])
print("densest bin (%.1f, %.1f) (%.1f, %.1f) um" % (worst[0].left, worst[0].bottom, worst[0].right, worst[0].top))

canvas = Canvas()
layer = canvas.layer
die_layer = layer(1, 0x000000, fill=1, width=2)
colors = (0xf0f0f0, 0xc8dcf0, 0x90c090, 0xf0d060, 0xf08030, 0xc00000)
level_layers = [layer(10 + index, color) for index, color in enumerate(colors)]
sram_layer = layer(51, 0x404040, fill=1, width=2)
text_layer = layer(60, 0x000000)
left, bottom, right, top_edge = die
canvas.insert(die_layer, pya.DBox(*die))
for cell, density in bins:
    canvas.insert(level_layers[sum(density >= level for level in levels)], cell)
for name, master, box in cells:
    if master == SRAM:
        canvas.insert(sram_layer, box)
        canvas.text(text_layer, name, box.center().x, box.center().y, rotate=True)
legend = [([[level_layers[index]]], "%s %d" % (label, counts[index])) for index, label in enumerate(labels)]
y = canvas.legend(text_layer, legend, left, right, bottom)
canvas.save(png_path, pya.DBox(left - 1, y - 2, right + 1, top_edge + 1))
print("density_map: wrote " + png_path)

import os
import re
import sys
import pya


def fail(message):
    print("congestion_picture: " + message, file=sys.stderr)
    sys.exit(1)


report_path = globals().get("report")
def_path = globals().get("def")
png_path = globals().get("png")
if not report_path or not def_path or not png_path:
    fail("usage: klayout -zz -r congestion_picture.py -rd report=RPT -rd def=DEF -rd png=PNG [-rd lef_dir=DIR]")
for path in (report_path, def_path):
    if not os.path.isfile(path):
        fail("no file at " + path)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = globals().get("lef_dir") or flow_home + "/platforms/asap7/lef"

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
            fail("%s:%d: bbox before any violation type" % (report_path, number))
        key = kind if match.group(5) == "-" else match.group(5)
        entries.append((key, pya.DBox(*[float(v) for v in match.groups()[:4]])))
        kind = None
    elif line and not re.match(r"(srcs|comment):", line):
        fail("%s:%d: line not understood: %s" % (report_path, number, line))
if not entries:
    fail("no congested gcells in " + report_path)

# cell sizes
sizes = {}
for name in ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")] + ["fakeram_256x64.lef"]:
    path = os.path.join(lef_dir, name)
    if not os.path.isfile(path):
        fail("no LEF at " + path)
    macro = None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif macro and fields[:1] == ["SIZE"]:
            sizes[macro] = (float(fields[1]), float(fields[3]))

# die, rows and components
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
rows = [[int(v) for v in match] for match in re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
if not rows:
    fail("no rows in " + def_path)
core_left = min(x for x, count, step in rows) / units
core_right = max(x + count * step for x, count, step in rows) / units
components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
cells = []
for statement in components.group(1).split(";") if components else []:
    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
    if match and match.group(2) in sizes:
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        cells.append((name.replace("\\", "").replace("/", "."), master, pya.DBox(x, y, x + width, y + height)))
srams = [(name, box) for name, master, box in cells if master == "fakeram_256x64"]
if not srams:
    fail("no fakeram_256x64 instance in " + def_path)

# regions
port_edge = core_left + 0.22 * (core_right - core_left)
sram_edge = min(box.bottom for name, box in srams)
regions = ("port band", "SRAM row", "digit columns")


def region_of(box):
    center = box.center()
    if center.x < port_edge:
        return regions[0]
    if center.y >= sram_edge:
        return regions[1]
    return regions[2]


counts = {}
for key, box in entries:
    counts.setdefault(key, dict.fromkeys(regions, 0))[region_of(box)] += 1
keys = sorted(counts)
print("congestion_picture: %s, %d entries on %d gcells" % (report_path, len(entries), len({box for key, box in entries})))
print("port band x < %.2f um, SRAM row y >= %.2f um" % (port_edge, sram_edge))
print("%-12s %10s %10s %14s %8s" % (("layer",) + regions + ("total",)))
for key in keys:
    print("%-12s %10d %10d %14d %8d" % ((key,) + tuple(counts[key][r] for r in regions) + (sum(counts[key].values()),)))
print("%-12s %10d %10d %14d %8d" % (("all",) + tuple(sum(counts[k][r] for k in keys) for r in regions) + (len(entries),)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddsu")
styles = []


def layer(number, color, fill=0, width=1):
    styles.append((number, color, fill, width))
    return layout.layer(number, 0)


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
top.shapes(die_layer).insert(pya.DBox(*die))
top.shapes(region_layer).insert(pya.DBox(left, bottom, port_edge, top_edge))
top.shapes(region_layer).insert(pya.DBox(port_edge, sram_edge, right, top_edge))

# slice bands, faint
for name, master, box in cells:
    if name.startswith("u_iter.u_mul_num."):
        top.shapes(band_layers[0]).insert(box)
    elif name.startswith("u_iter.u_mul_den."):
        top.shapes(band_layers[2]).insert(box)
    elif name.startswith("u_rem."):
        top.shapes(band_layers[3]).insert(box)
    elif name.startswith("u_iter."):
        top.shapes(band_layers[1]).insert(box)

for name, box in srams:
    top.shapes(sram_layer).insert(box)
    label = pya.DText(name, pya.DTrans(pya.DTrans.R90, box.center().x, box.center().y))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

for key, box in entries:
    top.shapes(congestion_layers[key]).insert(box)

# legend below the die
# The caption advance assumes about 1.2 um per character at the 1.5 um text size.
legend = [(congestion_layers[key], "%s %d" % (key, sum(counts[key].values()))) for key in keys]
legend += [(band_layers[0], "numerator multiplier"), (band_layers[1], "slot operands"),
           (band_layers[2], "denominator multiplier"), (band_layers[3], "remainder path"),
           (region_layer, "regions")]
x, y = left, bottom - 3.5
for target, caption in legend:
    advance = 2.2 + 1.2 * len(caption) + 3
    if x + advance > right:
        x, y = left, y - 3.5
    top.shapes(target).insert(pya.DBox(x, y - 0.7, x + 1.4, y + 0.7))
    label = pya.DText(caption, pya.DTrans(x + 2.2, y))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    x += advance

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color, fill, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = fill
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("default-text-size", "1.5")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_box(pya.DBox(left - 1, y - 2, right + 1, top_edge + 1))
view.save_image(png_path, 900, 620)
print("congestion_picture: wrote " + png_path)

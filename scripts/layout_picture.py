import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import SRAM, Canvas, ORIENTS, band_of, fail, inputs, read_def, read_lefs, section

SCRIPT = "layout_picture"
def_path, png_path, lef_dir = inputs(
    SCRIPT, globals(), "klayout -zz -r layout_picture.py -rd def=DEF -rd png=PNG [-rd lef_dir=DIR]",
    ("def", "png"), {"def": "DEF"})

sizes, classes = read_lefs(SCRIPT, lef_dir)
text, units, die, cells = read_def(SCRIPT, def_path, sizes)
srams = [(name, box) for name, master, box in cells if master == SRAM]

# pins
pins = []
for statement in section(text, "PINS"):
    if re.search(r"\+\s*(SPECIAL|USE\s+(POWER|GROUND))", statement):
        continue
    name = statement.split()[1]
    shape = re.search(r"LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not shape or not place:
        continue
    corners = [int(v) / units for v in shape.groups()]
    transform = pya.DTrans(ORIENTS[place.group(3)], False, int(place.group(1)) / units, int(place.group(2)) / units)
    pins.append((name, transform * pya.DBox(*corners)))

canvas = Canvas()
layer = canvas.layer

# drawn in list order, so the last entry sits on top
die_layer = layer(1, 0x000000, fill=1, width=2)
logic_layer = layer(2, 0xc4c4c4)
band_layers = [layer(10 + band, color) for band, color in enumerate((0x2f6fd0, 0x30a050, 0xf09020, 0x9040b0))]
sram_fill = layer(20, 0xd8dce8)
sram_layer = layer(21, 0x404040, fill=1, width=2)
spare_layer = layer(30, 0xe000e0)
cluster_layer = layer(31, 0xe000e0, fill=1, width=2)
pin_layers = {edge: layer(number, color) for edge, number, color in
              (("west", 40, 0xd00000), ("north", 41, 0x008000), ("east", 42, 0x0000c0), ("south", 43, 0x8b4513))}
clock_layer = layer(50, 0x000000)
text_layer = layer(60, 0x000000)

canvas.insert(die_layer, pya.DBox(*die))

# cells by band, physical-only cells left out
clusters = {}
for name, master, box in cells:
    if name.startswith("spare_"):
        canvas.insert(spare_layer, box.enlarged(0.3, 0.3))
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, pya.DBox()) + box
    elif master == SRAM:
        canvas.insert(sram_layer, box)
        canvas.insert(sram_fill, box)
    elif classes.get(master, "CORE") in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        band = band_of(name)
        canvas.insert(logic_layer if band is None else band_layers[band], box)
for cluster, box in clusters.items():
    canvas.insert(cluster_layer, box.enlarged(0.6, 0.6))

# sram names
for name, box in srams:
    canvas.text(text_layer, name, box.center().x, box.center().y, rotate=True)

# pins by edge, drawn larger than life
left, bottom, right, top_edge = die
marker = 0.5
for name, box in pins:
    center = box.center()
    distances = {"west": center.x - left, "east": right - center.x, "south": center.y - bottom, "north": top_edge - center.y}
    edge = min(distances, key=distances.get)
    canvas.insert(pin_layers[edge], pya.DBox(center, center).enlarged(marker, marker))
    if name in ("clk", "ring_clk"):
        canvas.insert(clock_layer, pya.DBox(center, center).enlarged(1.5, 1.5))
        anchor = pya.DPoint(min(max(center.x, left + 4), right - 4), center.y + (-3 if edge == "north" else 3))
        canvas.text(text_layer, name, anchor.x, anchor.y)

# legend below the die
entries = [([[band_layers[0]]], "numerator multiplier"), ([[band_layers[1]]], "slot operands"),
           ([[band_layers[2]]], "denominator multiplier"), ([[band_layers[3]]], "remainder path"),
           ([[logic_layer]], "other logic"), ([[sram_fill, sram_layer]], "SRAM"), ([[spare_layer]], "spare cells"),
           ([[clock_layer]], "clock entry"),
           ([[pin_layers[edge]] for edge in ("west", "north", "east", "south")], "pins west, north, east, south")]
y = canvas.legend(text_layer, entries, left, right, bottom)
canvas.save(png_path, pya.DBox(left - 1, y - 2, right + 1, top_edge + 1))
print("layout_picture: %d components, %d SRAMs, %d spare cells in %d clusters, %d pins -> %s"
      % (len(cells), len(srams), sum(1 for c in cells if c[0].startswith("spare_")), len(clusters), len(pins), png_path))

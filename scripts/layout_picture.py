import os
import re
import sys
import pya


def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    fail("usage: klayout -zz -r layout_picture.py -rd def=DEF -rd png=PNG [-rd lef_dir=DIR]")
if not os.path.isfile(def_path):
    fail("no DEF at " + def_path)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = globals().get("lef_dir") or flow_home + "/platforms/asap7/lef"
lef_files = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
lef_files.append("fakeram_256x64.lef")

# cell sizes and classes
sizes = {}
classes = {}
for name in lef_files:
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
        elif macro and fields[:1] == ["CLASS"]:
            classes[macro] = " ".join(fields[1:]).rstrip(" ;")
        elif fields[:1] == ["END"] and fields[1:] == [macro]:
            macro = None

text = open(def_path).read()


def section(name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []


units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
orients = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}

# components
cells = []
for statement in section("COMPONENTS"):
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        fail("no LEF size for %s (%s)" % (master, name))
    width, height = sizes[master]
    if orients[orient] % 2:
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    cells.append((name.replace("\\", "").replace("/", "."), master, pya.DBox(x, y, x + width, y + height)))
if not cells:
    fail("no placed components in " + def_path)
srams = [(name, box) for name, master, box in cells if master == "fakeram_256x64"]
if not srams:
    fail("no fakeram_256x64 instance in " + def_path)

# pins
pins = []
for statement in section("PINS"):
    if re.search(r"\+\s*(SPECIAL|USE\s+(POWER|GROUND))", statement):
        continue
    name = statement.split()[1]
    shape = re.search(r"LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    if not shape or not place:
        continue
    corners = [int(v) / units for v in shape.groups()]
    transform = pya.DTrans(orients[place.group(3)], False, int(place.group(1)) / units, int(place.group(2)) / units)
    pins.append((name, transform * pya.DBox(*corners)))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddsu")
styles = []


def layer(number, color, fill=0, width=1):
    styles.append((number, color, fill, width))
    return layout.layer(number, 0)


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

top.shapes(die_layer).insert(pya.DBox(*die))


def band_of(name):
    if name.startswith("u_iter.u_mul_num."):
        return 0
    if name.startswith("u_iter.u_mul_den."):
        return 2
    if name.startswith("u_rem."):
        return 3
    if name.startswith("u_iter."):
        return 1
    return None


# cells by band, physical-only cells left out
clusters = {}
for name, master, box in cells:
    if name.startswith("spare_"):
        top.shapes(spare_layer).insert(box.enlarged(0.3, 0.3))
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, pya.DBox()) + box
    elif master == "fakeram_256x64":
        top.shapes(sram_layer).insert(box)
        top.shapes(sram_fill).insert(box)
    elif classes.get(master, "CORE") in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        band = band_of(name)
        top.shapes(logic_layer if band is None else band_layers[band]).insert(box)
for cluster, box in clusters.items():
    top.shapes(cluster_layer).insert(box.enlarged(0.6, 0.6))

# sram names
for name, box in srams:
    label = pya.DText(name, pya.DTrans(pya.DTrans.R90, box.center().x, box.center().y))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

# pins by edge, drawn larger than life
left, bottom, right, top_edge = die
marker = 0.5
for name, box in pins:
    center = box.center()
    distances = {"west": center.x - left, "east": right - center.x, "south": center.y - bottom, "north": top_edge - center.y}
    edge = min(distances, key=distances.get)
    top.shapes(pin_layers[edge]).insert(pya.DBox(center, center).enlarged(marker, marker))
    if name in ("clk", "ring_clk"):
        top.shapes(clock_layer).insert(pya.DBox(center, center).enlarged(1.5, 1.5))
        anchor = pya.DPoint(min(max(center.x, left + 4), right - 4), center.y + (-3 if edge == "north" else 3))
        label = pya.DText(name, pya.DTrans(anchor.x, anchor.y))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

# legend below the die
# The caption advance assumes about 1.2 um per character at the 1.5 um text size.
entries = [([[band_layers[0]]], "numerator multiplier"), ([[band_layers[1]]], "slot operands"),
           ([[band_layers[2]]], "denominator multiplier"), ([[band_layers[3]]], "remainder path"),
           ([[logic_layer]], "other logic"), ([[sram_fill, sram_layer]], "SRAM"), ([[spare_layer]], "spare cells"),
           ([[clock_layer]], "clock entry"),
           ([[pin_layers[edge]] for edge in ("west", "north", "east", "south")], "pins west, north, east, south")]
x, y = left, bottom - 3.5
for swatches, caption in entries:
    advance = 1.6 * len(swatches) + 0.6 + 1.2 * len(caption) + 3
    if x + advance > right:
        x, y = left, y - 3.5
    for offset, swatch in enumerate(swatches):
        for target in swatch:
            top.shapes(target).insert(pya.DBox(x + 1.6 * offset, y - 0.7, x + 1.6 * offset + 1.4, y + 0.7))
    label = pya.DText(caption, pya.DTrans(x + 1.6 * len(swatches) + 0.6, y))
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
print("layout_picture: %d components, %d SRAMs, %d spare cells in %d clusters, %d pins -> %s"
      % (len(cells), len(srams), sum(1 for c in cells if c[0].startswith("spare_")), len(clusters), len(pins), png_path))

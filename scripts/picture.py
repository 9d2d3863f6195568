import os
import re
import sys
import pya

# the seed SRAM's view, which make passes
SRAM = os.environ.get("SRAM_MASTER", "fakeram_256x64")


def fail(script, message):
    print("%s: %s" % (script, message), file=sys.stderr)
    sys.exit(1)


def inputs(script, given, usage, names, files):
    """the -rd values a script needs, failing on a missing one or a missing input file
    (files maps a name to its label in the message), and the LEF folder"""
    values = [given.get(name) for name in names]
    if not all(values):
        fail(script, "usage: " + usage)
    for name, label in files.items():
        path = given.get(name)
        if not os.path.isfile(path):
            fail(script, "no %s at %s" % (label, path))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = given.get("lef_dir") or flow_home + "/platforms/asap7/lef"
    return values + [lef_dir]


def read_lefs(script, lef_dir):
    """cell sizes and classes of the standard cells and the SRAM"""
    lef_files = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
    lef_files.append(SRAM + ".lef")
    sizes = {}
    classes = {}
    for name in lef_files:
        path = os.path.join(lef_dir, name)
        if not os.path.isfile(path):
            fail(script, "no LEF at " + path)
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
    return sizes, classes


ORIENTS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []


def read_def(script, def_path, sizes):
    """text, units, die box and placed cells (name, master, box) of a DEF; fails without cells or SRAMs"""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    cells = []
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(script, "no LEF size for %s (%s)" % (master, name))
        width, height = sizes[master]
        if ORIENTS[orient] % 2:
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        cells.append((name.replace("\\", "").replace("/", "."), master, pya.DBox(x, y, x + width, y + height)))
    if not cells:
        fail(script, "no placed components in " + def_path)
    if not any(master == SRAM for name, master, box in cells):
        fail(script, f"no {SRAM} instance in " + def_path)
    return text, units, die, cells


def band_of(name):
    """slice band of an instance, by its module"""
    if name.startswith("u_iter.u_mul_num."):
        return 0
    if name.startswith("u_iter.u_mul_den."):
        return 2
    if name.startswith("u_rem."):
        return 3
    if name.startswith("u_iter."):
        return 1
    return None


class Canvas:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("ddsu")
        self.styles = []

    def layer(self, number, color, fill=0, width=1):
        self.styles.append((number, color, fill, width))
        return self.layout.layer(number, 0)

    def insert(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, caption, x, y, rotate=False, center=True):
        label = pya.DText(caption, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, x, y))
        if center:
            label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        self.insert(layer, label)

    def legend(self, text_layer, entries, left, right, bottom):
        """rows of swatches and captions below the die; returns the lowest row's y"""
        # The caption advance assumes about 1.2 um per character at the 1.5 um text size.
        x, y = left, bottom - 3.5
        for swatches, caption in entries:
            advance = 1.6 * len(swatches) + 0.6 + 1.2 * len(caption) + 3
            if x + advance > right:
                x, y = left, y - 3.5
            for offset, swatch in enumerate(swatches):
                for target in swatch:
                    self.insert(target, pya.DBox(x + 1.6 * offset, y - 0.7, x + 1.6 * offset + 1.4, y + 0.7))
            self.text(text_layer, caption, x + 1.6 * len(swatches) + 0.6, y, center=False)
            x += advance
        return y

    def save(self, png_path, box):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, color, fill, width in self.styles:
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
        view.zoom_box(box)
        view.save_image(png_path, 900, 620)

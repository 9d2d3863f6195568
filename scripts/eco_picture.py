import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import SRAM, Canvas, fail, inputs, read_def, read_lefs, section

SCRIPT = "eco_picture"
def_path, report_path, png_path, lef_dir = inputs(
    SCRIPT, globals(), "klayout -zz -r eco_picture.py -rd def=DEF -rd report=ECO_REPORT -rd png=PNG [-rd prefix=NET_PREFIX] [-rd release=BASE_RELEASE]",
    ("def", "report", "png"), {"def": "file", "report": "file"})
prefix = globals().get("prefix") or "single_issue_"
release = globals().get("release") or "1.0"

sizes, classes = read_lefs(SCRIPT, lef_dir)
text, units, die, cells = read_def(SCRIPT, def_path, sizes)
boxes = {name: box for name, master, box in cells}

# the spares that the ECO took, from its report
used = re.findall(r"^spare (spare_\S+)\s", open(report_path).read(), re.M)
if not used:
    fail(SCRIPT, "no spare lines in " + report_path)
missing = [name for name in used if name not in boxes]
if missing:
    fail(SCRIPT, "spares of the report not in the DEF: " + ", ".join(missing))

# the new nets and the cells on them
nets = {}
for statement in section(text, "NETS"):
    name = statement.split()[1].replace("\\", "")
    if name.startswith(prefix):
        nets[name] = [inst.replace("\\", "").replace("/", ".") for inst, pin in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]) if inst != "PIN"]
if not nets:
    fail(SCRIPT, "no net named %s* in %s" % (prefix, def_path))
joined = {inst for members in nets.values() for inst in members if inst in boxes and inst not in used}

canvas = Canvas()
layer = canvas.layer
die_layer = layer(1, 0x000000, fill=1, width=2)
logic_layer = layer(2, 0xc8c8c8)
sram_layer = layer(3, 0x808080, fill=1, width=2)
spare_layer = layer(4, 0xf0b0f0)
joined_layer = layer(5, 0x2060c0)
used_layer = layer(6, 0xd00000)
net_layer = layer(7, 0x202020, fill=1, width=1)
text_layer = layer(8, 0x000000)

canvas.insert(die_layer, pya.DBox(*die))
for name, master, box in cells:
    if master == SRAM:
        canvas.insert(sram_layer, box)
    elif name in used:
        canvas.insert(used_layer, box.enlarged(0.4, 0.4))
    elif name in joined:
        canvas.insert(joined_layer, box.enlarged(0.15, 0.15))
    elif name.startswith("spare_"):
        canvas.insert(spare_layer, box)
    elif classes.get(master, "CORE") in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        canvas.insert(logic_layer, box)

# each new net as straight lines from its driver's centre to every other pin
for name, members in nets.items():
    centres = [boxes[inst].center() for inst in members if inst in boxes]
    for point in centres[1:]:
        canvas.insert(net_layer, pya.DPath([centres[0], point], 0.12))

# the region of the change, with the spares named
region = pya.DBox()
for name in list(used) + sorted(joined):
    region += boxes[name]
# room on the right for the cluster names
region = region.enlarged(10, 6)
region.right = region.right + 22
clusters = {}
for name in used:
    cluster = name.split("_")[1]
    clusters[cluster] = clusters.get(cluster, pya.DBox()) + boxes[name]
for cluster, box in clusters.items():
    count = sum(1 for name in used if name.split("_")[1] == cluster)
    canvas.text(text_layer, "%s cluster, %d taken" % (cluster, count), box.right + 1.5, box.center().y, center=False)

left, bottom, right, top = region.left, region.bottom, region.right, region.top
entries = [([[used_layer]], "spares taken"), ([[joined_layer]], "release %s cells joined" % release),
           ([[spare_layer]], "free spares"), ([[logic_layer]], "other cells"), ([[net_layer]], "new nets, as flylines")]
y = canvas.legend(text_layer, entries, left, right, bottom)
canvas.save(png_path, pya.DBox(left, y - 2, right, top))
print("eco_picture: %d spares taken, %d release %s cells joined, %d new nets -> %s" % (len(used), len(joined), release, len(nets), png_path))

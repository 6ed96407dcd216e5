"""Picture of a placed level, drawn from its DEF and the LEF sizes of its cells and blocks.

usage: picture.py DEF PNG PLATFORM [BLOCK_LEF...]

Hard blocks are grey with a dark frame, placement blockages pale yellow, and standard cells
blue-grey. Cells whose names keep their module (registers, mostly, since the logic between
them is renamed in synthesis) are coloured by the module under the level: the key is printed.
"""
import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, platform = sys.argv[1:4]
block_lefs = sys.argv[4:]

# cell and block sizes in um from the LEFs
sizes = {}
lef_files = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + block_lefs
if len(lef_files) < 1 + len(block_lefs):
    sys.exit(f"picture: no cell LEF under {platform}/lef")
for lef in lef_files:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
block_names = set()
for lef in block_lefs:
    with open(lef) as handle:
        block_names |= set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

# components and placement blockages from the DEF
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)
if not placed:
    sys.exit(f"picture: no placed component in {def_file}")
blockages = []
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    blockages = re.findall(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("PICTURE")
palette = [0xd04040, 0x30a030, 0x3060d0, 0xe08020, 0x9040c0, 0x20a0a0, 0xc0a000, 0xd050a0,
           0x806040, 0x4080a0, 0x60c060, 0xa03060]
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


def module(instance):
    name = instance.replace("\\", "")
    if "." not in name and "/" not in name:
        return None
    return re.split(r"[./]", name)[0]


counts = {}
for instance, master, x, y, orient in placed:
    if master not in sizes:
        sys.exit(f"picture: no LEF size for {master}")
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master in block_names:
        top.shapes(layer("block")).insert(box)
        continue
    group = module(instance)
    key = f"module {group}" if group else "cells"
    counts[key] = counts.get(key, 0) + 1
    top.shapes(layer(key)).insert(box)
for x0, y0, x1, y1 in blockages:
    top.shapes(layer("blockage")).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
top.shapes(layer("die")).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("PICTURE").cell_index(), index)


def show(name, colour, frame=None, pattern=0, width=1):
    if name not in layers:
        return
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# listed first is drawn on top
view.clear_layers()
modules = sorted((key for key in counts if key.startswith("module ")), key=lambda key: -counts[key])
for number, key in enumerate(modules):
    show(key, palette[number % len(palette)])
show("cells", 0x9ab8d8)
show("block", 0xd8d8d8, frame=0x202020, width=2)
show("blockage", 0xf6eab0, frame=0xc0a040)
show("die", 0xffffff, frame=0x000000, pattern=1, width=1)
view.max_hier()
view.zoom_fit()
scale = (die[3] - die[1]) / (die[2] - die[0])
width = 1600
height = max(200, int(width * scale))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px")
for number, key in enumerate(modules):
    print(f"  #{palette[number % len(palette)]:06x} {key}: {counts[key]} cells")
print(f"  #9ab8d8 other cells: {counts.get('cells', 0)}")

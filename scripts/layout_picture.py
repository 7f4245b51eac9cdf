# Draws the placed or routed block from its DEF: die, macros and every cell coloured by its top-level unit.
# With a start DEF, cells that it does not hold are drawn in one colour over the others in light grey;
# with a list of used spare cells, those are.
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd out=PNG [-rd width=PIXELS] [-rd start=DEF]
#        [-rd used=FILE]
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
pixels = int(globals().get("width", "1000"))

# Units by instance name, first match wins; colours are RGB.
UNITS = [
    ("spare cells", r"^spare_", 0xff00ff),
    ("matrix", r"^u_matrix", 0xd62728),
    ("cam", r"^u_cam", 0x1f77b4),
    ("squash", r"^u_squash", 0x9467bd),
    ("lq/sq state", r"^u_(lq|sq)_state", 0x8c564b),
    ("predict and table", r"^g_copy", 0x2ca02c),
    ("train, sweep, registers", r"^u_(train|sweep|csr|reset_sync)", 0xff7f0e),
    ("clock tree", r"(clkbuf|cts|clkload)", 0x000000),
    ("other", r".", 0x7f7f7f),
]

# CELL SIZES
sizes = {}
lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{platform}/lef/fakeregfile_128x64.lef"]
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

# ECO VIEW
# With a list of used spare cells, those are drawn over the other spares and the rest of the start.
used_file = globals().get("used")
used_cells = set(open(used_file).read().split()) if used_file else set()
start_def = globals().get("start")
start_cells = None
if used_cells:
    UNITS = [
        ("spare cells wired by the ECO", None, 0xd62728),
        ("other spare cells", r"^spare_", 0xff00ff),
        ("clock tree", r"(clkbuf|cts|clkload)", 0x000000),
        ("cells of the start", r".", 0xd0d0d0),
    ]
elif start_def:
    start_text = open(start_def).read()
    start_components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", start_text, re.S).group(1)
    start_cells = set(re.findall(r"^\s*- (\S+) ", start_components, re.M))
    UNITS = [
        ("added by the ECO", None, 0xd62728),
        ("clock tree", r"(clkbuf|cts|clkload)", 0x000000),
        ("1.0 cells", r".", 0xd0d0d0),
    ]

# DEF
text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components)

layout_db = db.Layout()
layout_db.dbu = 0.001
top = layout_db.create_cell("mdp")
die_layer = layout_db.layer(1, 0)
macro_layer = layout_db.layer(2, 0)
unit_layers = [layout_db.layer(10 + index, 0) for index in range(len(UNITS))]
top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))

counts = [0] * len(UNITS)
# Each used spare also gets a hollow ring 2 um wide, since a cell is a few pixels across.
marker_layer = layout_db.layer(3, 0)
for name, master, x, y, orient in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if width == 0.0 or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(box)
        continue
    clean = name.replace("\\", "")
    for index, (label, pattern, colour) in enumerate(UNITS):
        if pattern is None:
            if clean in used_cells or (start_cells is not None and name not in start_cells):
                top.shapes(unit_layers[index]).insert(box)
                if clean in used_cells:
                    top.shapes(marker_layer).insert(box.enlarged(2.0, 2.0))
                counts[index] += 1
                break
            continue
        if re.search(pattern, clean):
            top.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
            break

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout_db, True)
view.clear_layers()

def add_layer(layer_index, colour, frame, dither):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout_db.get_info(layer_index).layer}/0@1"
    props.fill_color = colour
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

add_layer(die_layer, 0xffffff, 0x000000, 1)
add_layer(macro_layer, 0xc8c8c8, 0x404040, 0)
for index, (label, pattern, colour) in enumerate(UNITS):
    add_layer(unit_layers[index], colour, colour, 0)
if used_cells:
    add_layer(marker_layer, 0xd62728, 0xd62728, 1)
view.max_hier()
view.zoom_fit()
height = int(pixels * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, pixels, height)
print(f"PICTURE: {out} {pixels} x {height} from {layout}")
for index, (label, pattern, colour) in enumerate(UNITS):
    print(f"PICTURE: {label:24s} #{colour:06x} {counts[index]} cells")

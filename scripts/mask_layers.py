import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

started = time.time()
lines = []
errors = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def setting(name, default=None):
    value = globals().get(name, default)
    return value.strip() if isinstance(value, str) else value


def finish(passed, verdict):
    say(f"MASKS: compared in {time.time() - started:.0f} s")
    say(f"MASKS: {'PASS' if passed else 'FAIL'}, {verdict}")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def stop(reason):
    say(f"MASKS: ERROR {reason}")
    finish(False, reason)


# SETTINGS
report = setting("report")
before_path = setting("before")
after_path = setting("after")
platform = setting("platform") or os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
threads = int(setting("threads", 4))
tile = float(setting("tile", 30))
allowed = (setting("allowed") or "").split()

if not before_path or not after_path:
    stop("both layouts must be given (-rd before=GDS -rd after=GDS)")
say(f"MASKS: allowed to change: {' '.join(allowed) if allowed else 'no layer'}")

# LAYER NAMES
# Names come from the platform's layer properties first. The technology's LEF/DEF map adds the layers
# that only the DEF reader makes (the die area, for example).
layer_names = {}
technology_files = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
if len(technology_files) != 1:
    stop(f"{len(technology_files)} technology files (.lyt) in {platform}/KLayout, one expected")
technology_file = technology_files[0]
technology_xml = ElementTree.parse(technology_file).getroot()
properties_file = os.path.join(os.path.dirname(technology_file),
                               technology_xml.findtext("layer-properties_file", "").strip())
if not os.path.isfile(properties_file):
    stop(f"no layer properties file {properties_file}")

for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
    label = (entry.findtext("name") or "").strip()
    if source and label:
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label)
        layer_names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(label.split()))

lefdef = technology_xml.find("reader-options/lefdef")
for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map", "")):
    layer_names.setdefault((int(layer), int(datatype)), name)

# Layers that the flow writes without a number in the platform's map are named by the caller.
for entry in (setting("names") or "").split():
    numbers, _, name = entry.partition("=")
    layer, _, datatype = numbers.partition("/")
    if not (layer.isdigit() and datatype.isdigit() and name):
        stop(f"layer name {entry} is not written as LAYER/DATATYPE=NAME")
    if (int(layer), int(datatype)) in layer_names:
        stop(f"layer {numbers} already has the name {layer_names[(int(layer), int(datatype))]} in the platform's map")
    layer_names[(int(layer), int(datatype))] = name
    say(f"MASKS: layer {numbers} is named {name} by the caller")

# LAYOUTS
def load(role, path):
    if not os.path.isfile(path):
        stop(f"{role} layout {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{role} layout {path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{role} layout {path} has {len(tops)} top cells")
    top = tops[0]
    say(f"MASKS: {role:<6} {path}, top {top.name}, {layout.cells()} cells, bbox {top.dbbox()} um")
    return layout, top


before_layout, before_top = load("before", before_path)
after_layout, after_top = load("after", after_path)

if before_layout.dbu != after_layout.dbu:
    stop(f"database units differ ({before_layout.dbu} and {after_layout.dbu} um)")
if before_top.name != after_top.name:
    errors.append(f"top cell {before_top.name} became {after_top.name}")
if before_top.bbox() != after_top.bbox():
    errors.append(f"top cell bbox {before_top.dbbox()} became {after_top.dbbox()}")


# FLAT SHAPE COUNTS
# Each cell's shapes are weighted by how often the cell is placed below the top.
def flat_counts(layout, top):
    weight = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if weight[index]:
            for instance in layout.cell(index).each_inst():
                weight[instance.cell_index] += weight[index] * instance.size()
    shapes = Counter()
    texts = Counter()
    for index, count in weight.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            shapes[key] += count * cell.shapes(layer).size()
            texts[key] += count * sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts))
    return shapes, texts


before_shapes, before_texts = flat_counts(before_layout, before_top)
after_shapes, after_texts = flat_counts(after_layout, after_top)
layers = sorted(key for key in set(before_shapes) | set(after_shapes) if before_shapes[key] or after_shapes[key])

unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in layer_names]
if unnamed:
    stop(f"no name in the platform's layer map for {' '.join(unnamed)}")


# XOR BY TILES
def layer_index(layout, key):
    return layout.layer(db.LayerInfo(*key))


processor = db.TilingProcessor()
processor.dbu = before_layout.dbu
processor.threads = threads
processor.tile_size(tile, tile)
differences = {}
for number, key in enumerate(layers):
    processor.input(f"a{number}", before_layout, before_top.cell_index(), layer_index(before_layout, key))
    processor.input(f"b{number}", after_layout, after_top.cell_index(), layer_index(after_layout, key))
    differences[key] = db.Region()
    processor.output(f"x{number}", differences[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("XOR of every layer")


# TEXTS
# Labels have no area, so they are compared as strings at their flat positions.
def flat_texts(layout, top, key):
    found = Counter()
    iterator = top.begin_shapes_rec(layer_index(layout, key))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# ABSTRACT CELLS
# A cell without layout (the SRAM) adds no shapes when flattened, so its placements are compared.
def placements(layout, top, name):
    found = Counter()
    cell = layout.cell(name)
    if cell is None:
        return found
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell.cell_index():
            found[str(iterator.trans() * iterator.inst_trans())] += 1
        iterator.next()
    return found


abstract = sorted({cell.name for layout in (before_layout, after_layout) for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() not in (before_top.cell_index(), after_top.cell_index())})
for name in abstract:
    placed_before = placements(before_layout, before_top, name)
    placed_after = placements(after_layout, after_top, name)
    moved = sum(((placed_before - placed_after) + (placed_after - placed_before)).values())
    state = "same" if moved == 0 else f"DIFFERS, {moved} placements"
    say(f"MASKS: abstract cell {name} placed {sum(placed_before.values())} and {sum(placed_after.values())} times, {state}")
    if moved:
        errors.append(f"abstract cell {name} placed differently")

# LAYER TABLE
say(f"{'name':<16} {'layer':<8} {'list':<8} {'before':>9} {'after':>9} {'xor um2':>12} {'texts':>6}  result")
differing = []
for key in layers:
    name = layer_names[key]
    gds = f"{key[0]}/{key[1]}"
    listed = name.split()[0] in allowed or gds in allowed
    area = differences[key].area() * before_layout.dbu ** 2
    texts_moved = 0
    if before_texts[key] or after_texts[key]:
        found_before = flat_texts(before_layout, before_top, key)
        found_after = flat_texts(after_layout, after_top, key)
        texts_moved = sum(((found_before - found_after) + (found_after - found_before)).values())
    result = "same"
    if not differences[key].is_empty() or texts_moved:
        differing.append((name, gds, listed))
        result = "DIFFERS"
        if not differences[key].is_empty():
            result += f" at {differences[key].bbox().to_dtype(before_layout.dbu)}"
    say(f"{name:<16} {gds:<8} {'allowed' if listed else 'fixed':<8} {before_shapes[key]:>9} {after_shapes[key]:>9} "
        f"{area:>12.6f} {texts_moved:>6}  {result}")

# VERDICT
fixed = [f"{name} ({gds})" for name, gds, listed in differing if not listed]
if differing:
    say(f"MASKS: layers changed: {' '.join(sorted({name.split()[0] for name, _, _ in differing}))}")
if fixed:
    errors.append(f"{len(fixed)} layers outside the allowed list differ: {', '.join(fixed)}")
for error in errors:
    say(f"MASKS: ERROR {error}")
if errors:
    finish(False, "; ".join(errors))
if differing:
    finish(True, f"{len(differing)} of {len(layers)} layers differ, all on the allowed list")
finish(True, "no layer differs")

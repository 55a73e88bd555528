# Spare-cell picture from a placed DEF

import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"spare_c(\d+)_(\w+)$")
FLOP_COLOUR = 0xd62728
GATE_COLOUR = 0x1f77b4
CELL_COLOUR = 0xdcdcdc
MACRO_COLOUR = 0xe4e4e4
CLUSTER_COLOUR = 0x202020
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def def_statements(path, sections):
    """Yield (section, statement words) for the named DEF sections."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                head = line.split(None, 1)
                if head and head[0] in sections:
                    section = head[0]
                    words = []
                elif head and head[0] in ("DESIGN", "DIEAREA", "UNITS"):
                    yield head[0], line.split()
                continue
            if line.startswith("END " + section):
                section = None
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield section, words
                words = []


def placed_box(words, sizes, units):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x = int(words[index + 2])
            y = int(words[index + 3])
            orient = words[index + 5]
            break
    else:
        return None
    width, height = sizes[words[2]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


parser = argparse.ArgumentParser(description="Draw the spare cells over the placed standard cells.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--title")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Read the cell sizes
lefs = arguments.lef or [
    os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                 "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
sizes, classes = read_lef_sizes(lefs)
print(f"spare_image: {len(sizes)} LEF macros from {len(lefs)} files")

# Read the placement
units = 1000
design = ""
die = None
cells = []
macros = []
flops = collections.defaultdict(list)
gates = collections.defaultdict(list)
pclk_clusters = set()
for section, words in def_statements(arguments.def_file, ("COMPONENTS",)):
    if section == "DESIGN":
        design = words[1]
    elif section == "UNITS":
        units = int(words[3])
    elif section == "DIEAREA":
        numbers = [int(float(word)) for word in words if re.fullmatch(r"-?[\d.]+", word)]
        die = db.Box(*numbers[:4])
    elif section == "COMPONENTS" and words[0] == "-":
        name, master = words[1], words[2]
        spare = SPARE_NAME.match(name)
        if classes.get(master) in SKIPPED_CLASSES and not spare:
            continue
        box = placed_box(words, sizes, units)
        if box is None:
            continue
        if classes.get(master) == "BLOCK":
            macros.append((name.split("/", 1)[0], box))
        elif spare and re.search(r"(^|_)flop_\d+$", spare.group(2)):
            flops[f"c{spare.group(1)}"].append(box)
            if spare.group(2).startswith("pclk_"):
                pclk_clusters.add(f"c{spare.group(1)}")
        elif spare:
            gates[f"c{spare.group(1)}"].append(box)
        else:
            cells.append(box)
flop_count = sum(len(boxes) for boxes in flops.values())
gate_count = sum(len(boxes) for boxes in gates.values())
clusters = sorted(set(flops) | set(gates))
print(f"spare_image: {len(cells)} cells, {len(macros)} macros, {len(clusters)} spare clusters "
      f"with {flop_count} flops and {gate_count} gates, buffers, diodes and ties")
if die is None or not macros:
    raise SystemExit("spare_image: no die area or no macros in " + arguments.def_file)
if not clusters:
    raise SystemExit("spare_image: no spare cells (spare_c*) in " + arguments.def_file)

# Lay out the canvas: title above the die, legend below it
scale = die.width() * 1.03 / arguments.width
margin = round(die.width() * 0.015)
title_height = round(34 * scale)
legend_row = round(24 * scale)
legend_columns = 2
character = 11 * scale
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
entries = []


def add_layer(colour, boxes, fill=True, width=1):
    layer = layout.layer(len(entries) + 1, 0)
    for box in boxes:
        top.shapes(layer).insert(box)
    entries.append((layer, colour, fill, width))
    return layer


def add_text(layer, text, x, y, halign=db.HAlign.HAlignLeft):
    label = db.Text(text, db.Trans(round(x), round(y)))
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layer).insert(label)


def label_box(text, x, y):
    half_width = (len(text) * character + 6 * scale) / 2
    half_height = 9 * scale
    return db.Box(round(x - half_width), round(y - half_height), round(x + half_width), round(y + half_height))


# Grow a spare cell to at least three pixels, so that a single cell shows
def visible(box):
    least = round(3 * scale)
    grow_x = max(0, (least - box.width()) // 2)
    grow_y = max(0, (least - box.height()) // 2)
    return box.enlarged(grow_x, grow_y)


# Draw the cells faint, the macros, then the spares and their cluster frames
add_layer(CELL_COLOUR, cells)
macro_boxes = [box for _, box in macros]
add_layer(MACRO_COLOUR, macro_boxes)
add_layer(0x303030, macro_boxes, fill=False, width=2)
add_layer(0x404040, [die], fill=False)
frames = {}
for cluster in clusters:
    frame = db.Box()
    for box in flops[cluster] + gates[cluster]:
        frame += box
    frames[cluster] = frame.enlarged(round(4 * scale), round(4 * scale))
add_layer(0xffffff, frames.values())
add_layer(CLUSTER_COLOUR, frames.values(), fill=False, width=2)
add_layer(GATE_COLOUR, [visible(box) for cluster in clusters for box in gates[cluster]])
add_layer(FLOP_COLOUR, [visible(box) for cluster in clusters for box in flops[cluster]])
text_layer = layout.layer(len(entries) + 100, 0)

# Label each cluster beside its frame, away from other labels and frames
labels = []
for cluster in clusters:
    text = f"{cluster} pclk" if cluster in pclk_clusters else cluster
    frame = frames[cluster]
    centre = frame.center()
    half = label_box(text, 0, 0)
    offsets = []
    for ring in range(1, 6):
        reach_x = frame.width() / 2 + ring * half.width() / 2 + 2 * scale
        reach_y = frame.height() / 2 + ring * half.height() / 2 + 2 * scale
        offsets += [(0, reach_y), (0, -reach_y), (reach_x, 0), (-reach_x, 0),
                    (reach_x, reach_y), (-reach_x, reach_y), (reach_x, -reach_y), (-reach_x, -reach_y)]
    placed = None
    for dx, dy in offsets:
        box = label_box(text, centre.x + dx, centre.y + dy)
        if not die.contains(box.p1) or not die.contains(box.p2):
            continue
        if any(box.overlaps(other) for other, _ in labels):
            continue
        if any(box.overlaps(other) for other in frames.values()):
            continue
        placed = box
        break
    if placed is None:
        print(f"spare_image: no free place for the label of {cluster}")
        continue
    labels.append((placed, text))
add_layer(0xffffff, [box for box, _ in labels])
for box, text in labels:
    add_text(text_layer, text, box.center().x, box.center().y, db.HAlign.HAlignCenter)
print(f"spare_image: {len(labels)} of {len(clusters)} clusters labelled")

# Label the macros
for name, box in macros:
    add_text(text_layer, name, box.center().x, box.center().y, db.HAlign.HAlignCenter)

# Draw the title and the legend
title = arguments.title or f"{design}, {os.path.basename(arguments.def_file)}: spare cells"
add_text(text_layer, title, die.left, die.top + title_height / 2)
legend = [
    (FLOP_COLOUR, f"spare flop, clk_core and pclk {flop_count:,}", True),
    (GATE_COLOUR, f"spare gate, buffer, diode and tie {gate_count:,}", True),
    (CLUSTER_COLOUR, f"cluster spare_cNN, labelled cNN (pclk: flops on pclk) {len(clusters)}", False),
    (CELL_COLOUR, f"other standard cells {len(cells):,}", True),
    (MACRO_COLOUR, "SRAM macro", True),
]
legend_top = die.bottom - margin - legend_row / 2
column_width = die.width() / legend_columns
swatch = round(14 * scale)
for index, (colour, text, filled) in enumerate(legend):
    x = die.left + (index % legend_columns) * column_width
    y = legend_top - (index // legend_columns) * legend_row
    box = db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2))
    add_layer(colour, [box], fill=filled, width=2)
    if filled:
        add_layer(0x303030, [box], fill=False)
    add_text(text_layer, text, x + swatch + 6 * scale, y)
legend_bottom = legend_top - ((len(legend) - 1) // legend_columns) * legend_row - legend_row / 2
entries.append((text_layer, 0x000000, False, 1))

# Render on white, later layers on top
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour, fill, width in entries:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.set_config("text-color", "#000000")
target = db.DBox(die.left - margin, legend_bottom - margin, die.right + margin,
                 die.top + title_height) * layout.dbu
height = round(arguments.width * target.height() / target.width())
print(f"spare_image: writing {arguments.png_file} ({arguments.width} x {height} px)")
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 2, 0, target, False)

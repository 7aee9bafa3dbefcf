# ----------------------------------------------------------------------------
# floorplan_picture.py  Floorplan PNG of a final DEF without fill
# ----------------------------------------------------------------------------

import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Units and colours
# ============================================================================

# Instances of rtl/erbach_tbr.v, carriers in a dark and a light shade.
unit_colours = [
    ("param0",          0x1f5fa8),
    ("param1",          0x8fbde6),
    ("derm0",           0xc62828),
    ("derm1",           0xf4a09c),
    ("arbiter",         0x7b4fb0),
    ("deseg0",          0x2e8b3a),
    ("deseg1",          0x9ddc8f),
    ("blkbuf0",         0xe06c00),
    ("blkbuf1",         0xffc27a),
    ("mac_if",          0x8c564b),
    ("dpcch",           0xe04fb8),
    ("axil",            0x10aebf),
    ("core_reset_sync", 0xa8a800),
    ("axi_reset_sync",  0xa8a800),
]
clock_colour   = 0x505050
spare_colour   = 0x9a9a9a
other_colour   = 0xcfcfcf
macro_colour   = 0xf0f0f0
frame_colour   = 0x202020
channel_colour = 0x0030c0
keepout_colour = 0xd00000

rtl_top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "erbach_tbr.v")
with open(rtl_top) as source:
    instances = re.findall(r"^\s*(?:tbr_\w+\s+|\)\s*)(\w+)\s*\(\s*$", source.read(), re.M)
missing = sorted(set(instances) - {name for name, _ in unit_colours})
if not instances or missing:
    raise RuntimeError("no colour for the instances %s of %s" % (missing or "(none found)", rtl_top))

# ============================================================================
# Cell sizes
# ============================================================================

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
             os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]

sizes = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))

# ============================================================================
# DEF
# ============================================================================

components = {}
pins = []
blockages = []
nets = []
units_of_nets = []
section = None
die = None
scale = 1000.0

with open(layout) as deffile:
    for line in deffile:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            continue

        if section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            if re.match(r"sg13g2_(fill|decap)", master):
                continue
            at = words.index("(")
            components[words[1]] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])

        elif section == "PINS":
            if words[0] == "-":
                pins.append([words[1], None, None])
            elif words[0] == "+" and words[1] == "LAYER":
                pins[-1][1] = db.Box(int(words[4]), int(words[5]), int(words[8]), int(words[9]))
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pins[-1][2] = (int(words[3]), int(words[4]), words[6])

        elif section == "BLOCKAGES" and words[0] == "-":
            at = words.index("RECT")
            blockages.append((" ".join(words[1:at]),
                              db.Box(int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7]))))

        # Only the connections, which come before the first "+" of a net.
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                units_of_nets.append(words[1].split(".")[0])
                connecting = True
                words = words[2:]
            if not connecting:
                continue
            if "+" in words or ";" in words:
                words = words[:min(words.index(w) for w in words if w in ("+", ";"))]
                connecting = False
            nets[-1].extend(words[index + 1] for index in range(0, len(words) - 3, 4) if words[index] == "(")

if die is None or not components:
    raise RuntimeError("no DIEAREA or COMPONENTS in %s" % layout)

# ============================================================================
# Unit of every cell
# ============================================================================

unit_names = {name for name, _ in unit_colours}
macros = []
unit = {}
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        raise RuntimeError("no LEF size for %s of %s" % (master, name))
    top = name.split(".")[0]
    if master.startswith("RM_"):
        macros.append(name)
    elif top in unit_names:
        unit[name] = top
    elif name.startswith("spare_"):
        unit[name] = "spare cells"
    elif re.match(r"clkbuf|clkload|clock_", name):
        unit[name] = "clock tree"

# Flattened logic, buffers and repair cells take the unit that most of their
# neighbours have. Clock, reset and scan-enable nets are left out, since
# they connect every unit.
neighbours = collections.defaultdict(list)
for index, members in enumerate(nets):
    if len(members) <= 40:
        for member in members:
            neighbours[member].append(index)

def votes_of(index):
    if index in net_votes:
        return net_votes[index]
    count = net_votes[index] = collections.Counter()
    if units_of_nets[index] in unit_names:
        count[units_of_nets[index]] += 2
    for member in nets[index]:
        if unit.get(member) in unit_names:
            count[unit[member]] += 1
    return count

open_cells = [name for name in components if name not in unit and name not in macros]
while open_cells:
    net_votes = {}
    found = {}
    for name in open_cells:
        count = collections.Counter()
        for index in neighbours[name]:
            count.update(votes_of(index))
        if count:
            found[name] = count.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    open_cells = [name for name in open_cells if name not in found]
for name in open_cells:
    unit[name] = "other"

# ============================================================================
# Drawing
# ============================================================================

picture_layout = db.Layout()
picture_layout.dbu = 1.0 / scale
top_cell = picture_layout.create_cell("floorplan")
styles = []

def layer(colour, dither=0, frame=None, width=1, style=0):
    index = picture_layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, colour, dither, frame if frame is not None else colour, width, style))
    return top_cell.shapes(index)

def um(value):
    return int(round(value * scale))

def label(shapes, text, x, y, height, anchor="centre", rotate=False):
    region = generator.text(text, 1.0 / scale, height / 0.7)
    box = region.bbox()
    offset_x = {"left": 0, "centre": box.width() // 2, "right": box.width()}[anchor]
    region.transform(db.Trans(-offset_x, -box.height() // 2))
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.transform(db.Trans(int(x), int(y)))
    shapes.insert(region)
    return region.bbox()

generator = db.TextGenerator.default_generator()

def footprint(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + um(width), y + um(height))

# Die and core outline
outline = layer(0xffffff, dither=1, frame=frame_colour, width=2)
outline.insert(die)

# Standard cells by unit
legend = [(name, colour) for name, colour in unit_colours if name not in ("core_reset_sync", "axi_reset_sync")]
legend += [("reset sync", 0xa8a800), ("clock tree", clock_colour), ("spare cells", spare_colour),
           ("other", other_colour)]
cell_layers = {}
for name, colour in legend:
    cell_layers[name] = layer(colour)
cell_layers["core_reset_sync"] = cell_layers["axi_reset_sync"] = cell_layers["reset sync"]
for name, cell_unit in unit.items():
    cell_layers[cell_unit].insert(footprint(*components[name]))

# Column gap and keep-out
gap_shapes = layer(channel_colour, dither=1, width=2, style=2)
keepout_shapes = layer(keepout_colour, dither=9, width=2)
gap = keepout = None
routing_blocked = [box for kind, box in blockages if kind.startswith("LAYER Metal")]
for kind, box in blockages:
    if kind == "PLACEMENT + SOFT":
        gap_shapes.insert(box)
        gap = box
    elif kind == "PLACEMENT" and box in routing_blocked:
        keepout_shapes.insert(box)
        keepout = box
if gap is None or keepout is None:
    raise RuntimeError("no column gap or keep-out found in %s" % layout)

# Macros, with their pin edge drawn heavy
macro_shapes = layer(macro_colour, frame=frame_colour, width=2)
pin_edge_shapes = layer(frame_colour)
macro_boxes = {}
for name in macros:
    master, x, y, orient = components[name]
    box = footprint(master, x, y, orient)
    macro_boxes[name] = box
    macro_shapes.insert(box)
    pins_north = orient in ("S", "FS", "MX")
    edge_y = box.top - um(8) if pins_north else box.bottom
    pin_edge_shapes.insert(db.Box(box.left, edge_y, box.right, edge_y + um(8)))

# Channels: gaps between macros of one column whose pin edges face each other
channel_shapes = layer(channel_colour, dither=1, width=2, style=2)
channels = {}
columns = collections.defaultdict(list)
for name, box in macro_boxes.items():
    columns[box.left].append(name)
for column in columns.values():
    column.sort(key=lambda name: macro_boxes[name].bottom)
    for lower, upper in zip(column, column[1:]):
        below, above = macro_boxes[lower], macro_boxes[upper]
        faces_up = components[lower][3] in ("S", "FS", "MX")
        faces_down = components[upper][3] in ("N", "FN", "R0")
        if faces_up and faces_down and above.bottom - below.top > um(50):
            key = (below.top, above.bottom)
            span = db.Box(below.left, below.top, below.right, above.bottom)
            channels[key] = (channels[key][0] + span if key in channels else span, lower.split(".")[0])
for number, key in enumerate(sorted(channels)):
    box, owner = channels[key]
    channels[key] = (box, "channel %s (%s)" % (chr(ord("A") + number), owner))
    channel_shapes.insert(box)

# Pins, as ticks outside the die
tick = um(24)
pin_shapes = layer(frame_colour)
sides = collections.defaultdict(list)
for name, shape, place in pins:
    if shape is None or place is None:
        continue
    x, y = place[0], place[1]
    if x <= die.left + um(1):
        side, along = "west", y
        pin_shapes.insert(db.Box(die.left - tick, y - um(1), die.left, y + um(1)))
    elif x >= die.right - um(1):
        side, along = "east", y
        pin_shapes.insert(db.Box(die.right, y - um(1), die.right + tick, y + um(1)))
    elif y <= die.bottom + um(1):
        side, along = "south", x
        pin_shapes.insert(db.Box(x - um(1), die.bottom - tick, x + um(1), die.bottom))
    else:
        side, along = "north", x
        pin_shapes.insert(db.Box(x - um(1), die.top, x + um(1), die.top + tick))
    if name in ("VDD", "VSS"):
        continue
    prefix = re.match(r"(s_axi_|[a-z]+\d?_)", name)
    sides[side].append((along, prefix.group(1) if prefix else name, name.split("[")[0]))

# ============================================================================
# Labels
# ============================================================================

backing = layer(0xffffff, frame=0xffffff)
text_shapes = layer(0x000000)
text_height = 40.0
line_pitch = 55.0

# Port prefixes of each side, overlapping groups under one label
for side, entries in sides.items():
    groups = collections.defaultdict(list)
    names = collections.defaultdict(set)
    for along, prefix, port in entries:
        groups[prefix].append(along)
        names[prefix].add(port)
    spans = sorted((min(values), max(values), prefix if len(names[prefix]) > 1 else names[prefix].pop())
                   for prefix, values in groups.items())
    merged = []
    for low, high, prefix in spans:
        if merged and low <= merged[-1][1] + um(60):
            merged[-1][1] = max(merged[-1][1], high)
            merged[-1][2].append(prefix)
        else:
            merged.append([low, high, [prefix]])
    for low, high, prefixes in merged:
        middle = (low + high) // 2
        distance = tick + um(12)
        if side == "north":
            label(text_shapes, " ".join(prefixes), middle, die.top + distance + um(text_height / 2), text_height)
        elif side == "south":
            label(text_shapes, " ".join(prefixes), middle, die.bottom - distance - um(text_height / 2), text_height)
        else:
            x, anchor = (die.left - distance, "right") if side == "west" else (die.right + distance, "left")
            top = middle + (len(prefixes) - 1) * um(line_pitch) // 2
            for number, prefix in enumerate(prefixes):
                label(text_shapes, prefix, x, top - number * um(line_pitch), text_height, anchor)

# Macro names
for name, box in macro_boxes.items():
    words = name.replace("\\", "").split(".")
    index = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    title = words[0] + (" macro %s" % index.group(1) if index else " macro")
    rows, columns_of_bits = re.search(r"(\d+)x(\d+)", components[name][0]).groups()
    centre = box.center()
    label(text_shapes, title, centre.x, centre.y + um(25), text_height)
    label(text_shapes, "%sx%s" % (rows, columns_of_bits), centre.x, centre.y - um(30), text_height * 0.8)

# Channel, gap and keep-out names on a white backing
def backed(text, x, y, height, anchor="centre", rotate=False):
    box = label(text_shapes, text, x, y, height, anchor, rotate)
    backing.insert(box.enlarged(um(6), um(6)))

for box, name in channels.values():
    backed(name, box.left + um(30), box.center().y, text_height * 0.9, anchor="left")
backed("column gap", gap.center().x, gap.center().y, text_height * 0.9, rotate=True)
# Unit names where each unit is densest
bin_size = um(150)
density = collections.defaultdict(collections.Counter)
for name, cell_unit in unit.items():
    if cell_unit in unit_names:
        master, x, y, orient = components[name]
        density[cell_unit][(x // bin_size, y // bin_size)] += 1
for cell_unit, bins in density.items():
    if cell_unit.endswith("reset_sync"):
        continue
    (column, row), _ = bins.most_common(1)[0]
    x, y = column * bin_size + bin_size // 2, row * bin_size + bin_size // 2
    for box in macro_boxes.values():
        if box.left <= x <= box.right and box.bottom - um(text_height) <= y <= box.top + um(text_height):
            y = box.top + um(text_height) if y > box.center().y else box.bottom - um(text_height)
    backed(cell_unit, x, y, text_height * 0.9)

backed("keep-out", keepout.center().x, keepout.top + um(40), text_height * 0.8)

# Legend
legend_x = die.right + um(330)
swatch = um(60)
step = um(86)
y = die.top - swatch
entries = legend + [("SRAM macro", None), ("pin edge of a macro", "edge"), ("channel, column gap", "channel"),
                    ("monitor keep-out", "keepout"), ("pins", "pins")]
for name, colour in entries:
    box = db.Box(legend_x, y, legend_x + swatch, y + swatch)
    if colour is None:
        macro_shapes.insert(box)
    elif colour == "edge":
        macro_shapes.insert(box)
        pin_edge_shapes.insert(db.Box(box.left, box.bottom, box.right, box.bottom + um(12)))
    elif colour == "channel":
        channel_shapes.insert(box)
    elif colour == "keepout":
        keepout_shapes.insert(box)
    elif colour == "pins":
        for offset in range(6):
            x = box.left + um(5) + offset * um(10)
            pin_shapes.insert(db.Box(x, box.bottom, x + um(3), box.top))
    else:
        cell_layers[name].insert(box)
    label(text_shapes, name, box.right + um(30), box.center().y, text_height, anchor="left")
    y -= step

# ============================================================================
# Image
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("no-stipple", "false")
view.show_layout(picture_layout, False)
view.max_hier()
view.clear_layers()
for number, colour, dither, frame, line_width, style in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)

margin = um(40)
picture_layout.update()
frame_box = top_cell.bbox().enlarged(margin, margin)
frame_box.right += margin
image_width = int(globals().get("width", "1000"))
image_height = int(round(image_width * frame_box.height() / frame_box.width()))
view.save_image_with_options(picture, image_width, image_height, 0, 1, 0, frame_box.to_dtype(picture_layout.dbu), False)

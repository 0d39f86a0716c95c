# Picture of a placed or routed DEF with each unit's cells in their own colour
# klayout -zz -r scripts/layout_units.py -rd def_file=build/waxwing/final/6_final.def -rd out=runs/units.png
# With -rd attribute=0 a cell whose name gives no unit is drawn as one of the other cells.

import collections
import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]

# Categories in legend order: name, colour, and the instance name prefixes that set it
units = [
    ("ingress", 0x1f77b4, ("u_ingress.",)),
    ("window match", 0x17becf, ("u_window_match.",)),
    ("scoreboard", 0xd62728, ("u_scoreboard.",)),
    ("write buffer", 0x2ca02c, ("u_write_buffer.",)),
    ("queue table", 0xff7f0e, ("u_queue_table.",)),
    ("order control", 0x9467bd, ("u_order_control.",)),
    ("egress", 0x8c564b, ("u_egress.",)),
    ("response", 0xe377c2, ("u_response.",)),
    ("AXI registers", 0xbcbd22, ("u_axi_regs.",)),
    ("spares", 0x000000, ("spare_",)),
]
greys = [
    ("clock tree", 0x9a9a9a, ("clkbuf", "clkload", "axi_clk_delay", "macro_clock_")),
    ("hold buffers", 0xc4c4c4, ("hold",)),
    ("other cells", 0x6a6a6a, ()),
    ("fill and taps", 0xececec, ()),
]
categories = units + greys
fill_masters = re.compile(r"^(FILLER|TAPCELL|DECAP)")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
# The kit's LEF macros name a FOREIGN cell, so by default the reader leaves them empty and a cell has no
# outline to draw.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "component"
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()
top = layout.top_cell()


def layers_named(name):
    return [i for i in layout.layer_indexes() if layout.get_info(i).name == name]


# Units by name
label = {}
boxes = {}
macros = []
for instance in top.each_inst():
    name = instance.property("component")
    if name is None:
        continue
    name = name.replace("\\", "")
    box = instance.bbox()
    if box.height() > 4 / layout.dbu:
        macros.append(box)
        continue
    boxes[name] = box
    if fill_masters.match(instance.cell.name):
        label[name] = "fill and taps"
        continue
    for category, _, prefixes in categories:
        if name.startswith(prefixes):
            label[name] = category
            break

# Connections of the signal nets, from the DEF text
# A net's connections come before its first "+" or ";", and the routing after them is skipped.
nets = []
die = None
with open(def_file) as file:
    for line in file:
        if line.startswith("DIEAREA"):
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(corners[0], corners[1], corners[2], corners[3])
        if line.startswith("NETS "):
            break
    members = None
    for line in file:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            parts = text.split(None, 2)
            text = parts[2] if len(parts) > 2 else ""
            members = []
        if members is None:
            continue
        ends = [text.find(mark) for mark in "+;" if mark in text]
        head = text[: min(ends)] if ends else text
        found = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
        members.extend(name.replace("\\", "") for name in found if name != "PIN")
        if ends:
            nets.append(members)
            members = None
if die is None:
    raise RuntimeError(f"{def_file} has no DIEAREA")

# Units by connection
# Synthesis renames most combinational cells (_12345_), and the repair steps add buffers with their own
# names, so such a cell takes the unit that most of its small nets lead to, a round at a time.
attribute = globals().get("attribute", "1") != "0"
open_names = [name for name in boxes if name not in label]
if attribute:
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) < 2 or len(members) > 16:
            continue
        weight = 1.0 / (len(members) - 1)
        for name in members:
            if name in boxes and name not in label:
                neighbours[name].extend((other, weight) for other in members if other != name)
    voters = {category for category, _, _ in units if category != "spares"}
    for _ in range(50):
        found = {}
        for name in open_names:
            if name in label:
                continue
            votes = collections.Counter()
            for other, weight in neighbours.get(name, ()):
                owner = label.get(other)
                if owner in voters:
                    votes[owner] += weight
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        label.update(found)
for name in open_names:
    label.setdefault(name, "other cells")

# Drawing layers
counts = collections.Counter(label.values())
index = {}
for number, (category, _, _) in enumerate(categories):
    index[category] = layout.layer(db.LayerInfo(1000 + number, 0, "UNIT_%d" % number))
for name, box in boxes.items():
    top.shapes(index[label[name]]).insert(box)
macro_layer = layout.layer(db.LayerInfo(1100, 0, "MACRO_BOX"))
for box in macros:
    top.shapes(macro_layer).insert(box)

# Die outline and legend east of the die
micron = int(round(1 / layout.dbu))
outline_layer = layout.layer(db.LayerInfo(1102, 0, "DIE_OUTLINE"))
top.shapes(outline_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1], micron // 5))

# Pins are 0.2 um deep at the die edge, so each is drawn as a tick outside it.
pin_layer = layout.layer(db.LayerInfo(1103, 0, "PIN_TICK"))
for name in ("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"):
    for layer in layers_named(name):
        for shape in top.shapes(layer).each():
            pin = shape.bbox()
            if pin.left <= die.left:
                tick = db.Box(die.left - 2 * micron, pin.bottom, die.left, pin.top)
            elif pin.right >= die.right:
                tick = db.Box(die.right, pin.bottom, die.right + 2 * micron, pin.top)
            elif pin.bottom <= die.bottom:
                tick = db.Box(pin.left, die.bottom - 2 * micron, pin.right, die.bottom)
            else:
                tick = db.Box(pin.left, die.top, pin.right, die.top + 2 * micron)
            top.shapes(pin_layer).insert(tick)
pins = top.shapes(pin_layer).size()

text_layer = layout.layer(db.LayerInfo(1101, 0, "LEGEND_TEXT"))
generator = db.TextGenerator.default_generator()
glyph = generator.text("X", layout.dbu).bbox().height()
x = die.right + 6 * micron
y = die.top - 6 * micron
step = 7 * micron
legend = [(category, colour) for category, colour, _ in categories] + [("macros", 0xb8b8b8), ("pins", 0x202020)]
for number, (category, colour) in enumerate(legend):
    row = y - number * step
    target = {"macros": macro_layer, "pins": pin_layer}.get(category, index.get(category))
    top.shapes(target).insert(db.Box(x, row - 4 * micron, x + 4 * micron, row))
    count = {"macros": len(macros), "pins": pins}.get(category, counts.get(category, 0))
    text = generator.text("%s  %s" % (category, format(count, ",")), layout.dbu, 3 * micron / glyph)
    text.move(x + 6 * micron, row - 4 * micron)
    top.shapes(text_layer).insert(text)
for letter, position in (("W", die.left - 9 * micron), ("E", die.right + 4 * micron)):
    text = generator.text(letter, layout.dbu, 5 * micron / glyph)
    text.move(position, die.center().y)
    top.shapes(text_layer).insert(text)

# Fill first, then the units, pins, macros, keep-out, die outline and legend
view.clear_layers()


def draw(source, fill, frame, dither):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def source(layer):
    info = layout.get_info(layer)
    return f"{info.layer}/{info.datatype}@1"


order = ["fill and taps", "other cells", "hold buffers", "clock tree"] + [category for category, _, _ in units]
colours = {category: colour for category, colour, _ in categories}
for category in order:
    draw(source(index[category]), colours[category], colours[category], 0)
draw(source(pin_layer), 0x202020, 0x202020, 0)
draw(source(macro_layer), 0xb8b8b8, 0x404040, 0)
for layer in layers_named("PLACEMENT_BLK"):
    draw(source(layer), 0xd03030, 0xd03030, 5)
draw(source(outline_layer), 0x000000, 0x000000, 0)
draw(source(text_layer), 0x000000, 0x000000, 0)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = int(globals().get("width", "800"))
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
for category, _, _ in categories:
    print(f"{category}: {counts.get(category, 0)} cells")
print(f"wrote {out} ({width} x {height})")

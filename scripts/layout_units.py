# Picture of a placed or routed DEF with each unit's cells in their own colour
# klayout -zz -r scripts/layout_units.py -rd def_file=build/waxwing/final/6_final.def -rd out=runs/units.png
# With -rd attribute=0 a cell whose name gives no unit is drawn as one of the other cells.

import collections
import os
import sys
import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_names

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]
units = unit_names.units
categories = unit_names.categories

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


# Units by name, then by connection
die, masters, nets = unit_names.read_def(def_file)
die = db.Box(*die)
attribute = globals().get("attribute", "1") != "0"
label = unit_names.label_instances(masters, nets, vote=attribute)
boxes = {}
macros = []
for instance in top.each_inst():
    name = instance.property("component")
    if name is None:
        continue
    name = name.replace("\\", "")
    if name not in masters:
        raise RuntimeError(f"{name} is in the layout and not in the components of {def_file}")
    if unit_names.is_macro(masters[name]):
        macros.append(instance.bbox())
    else:
        boxes[name] = instance.bbox()

# Drawing layers
counts = collections.Counter(label[name] for name in boxes)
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

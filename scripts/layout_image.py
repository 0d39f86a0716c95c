# Placement or routing picture from a DEF, for the run records
# klayout -zz -r scripts/layout_image.py -rd def_file=build/waxwing/3_place.def -rd out=runs/place.png
# With -rd view=routing the signal wiring on M2 to M7 is drawn over the macros instead of the cells.

import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_pins = True
config.produce_routing = True
config.produce_special_routing = globals().get("view_kind", "place") != "routing"
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, False)
view.max_hier()

# Cells (their M1 shapes), macros (M4), the M8 and M9 mesh, pins and the keep-out, drawn in that order
layout = view.cellview(0).layout()
# Each style names its layer, colours, dither and which level it shows: the cells' own shapes, the top
# level's wiring, or both.
styles = [
    ("M1", 0x4a78c8, 0x4a78c8, 0, "cells"),
    ("M4", 0x909090, 0x909090, 0, "cells"),
    ("M8", 0xd8b040, 0xd8b040, 9, "all"),
    ("M9", 0xd8b040, 0xd8b040, 9, "all"),
    ("PLACEMENT_BLK", 0xd03030, 0xd03030, 5, "all"),
    ("M4.PIN", 0x303030, 0x303030, 0, "all"),
    ("M5.PIN", 0x303030, 0x303030, 0, "all"),
    ("M6.PIN", 0x303030, 0x303030, 0, "all"),
    ("M7.PIN", 0x303030, 0x303030, 0, "all"),
]
if globals().get("view_kind", "place") == "routing":
    styles = [
        ("M4", 0x909090, 0x909090, 0, "cells"),
        ("M2", 0x4a78c8, 0x4a78c8, 0, "top"),
        ("M3", 0x40a040, 0x40a040, 0, "top"),
        ("M4", 0xc05050, 0xc05050, 0, "top"),
        ("M5", 0xc0a030, 0xc0a030, 0, "top"),
        ("M6", 0x8050c0, 0x8050c0, 0, "top"),
        ("M7", 0x303030, 0x303030, 0, "top"),
        ("PLACEMENT_BLK", 0xd03030, 0xd03030, 5, "all"),
    ]
view.clear_layers()
for name, fill, frame, dither, level in styles:
    found = [layout.get_info(i) for i in layout.layer_indexes() if layout.get_info(i).name == name]
    if not found:
        continue
    node = lay.LayerProperties()
    node.source = f"{found[0].layer}/{found[0].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    if level == "cells":
        node.lower_hier_level = 1
    elif level == "top":
        node.upper_hier_level = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(globals().get("width", "400"))
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")

# Placement picture from a DEF, for the run records
# klayout -zz -r scripts/layout_image.py -rd def=build/waxwing/3_place.def -rd out=runs/place.png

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
config.produce_special_routing = True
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
styles = [
    ("M1", 0x4a78c8, 0x4a78c8, 0),
    ("M4", 0x909090, 0x909090, 0),
    ("M8", 0xd8b040, 0xd8b040, 9),
    ("M9", 0xd8b040, 0xd8b040, 9),
    ("PLACEMENT_BLK", 0xd03030, 0xd03030, 5),
    ("M4.PIN", 0x303030, 0x303030, 0),
    ("M5.PIN", 0x303030, 0x303030, 0),
    ("M6.PIN", 0x303030, 0x303030, 0),
    ("M7.PIN", 0x303030, 0x303030, 0),
]
view.clear_layers()
for name, fill, frame, dither in styles:
    found = [layout.get_info(i) for i in layout.layer_indexes() if layout.get_info(i).name == name]
    if not found:
        continue
    node = lay.LayerProperties()
    node.source = f"{found[0].layer}/{found[0].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    if name in ("M1", "M4"):
        # cell and macro shapes only, without the rails and straps of the top level
        node.lower_hier_level = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = int(globals().get("width", "400"))
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height})")

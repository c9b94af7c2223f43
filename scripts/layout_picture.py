#!/usr/bin/env python3
"""Small picture of a placed or routed icb database: cell and macro outlines,
fences and pins. Usage: layout_picture.py DATABASE PNG"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28", "fakeram_256x64")]

with tempfile.TemporaryDirectory() as work:
    def_file = os.path.join(work, "icb.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {database}\nwrite_def {def_file}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, name) for name in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.produce_regions = True
    config.region_layer = "REGIONS (1001/0)"
    config.produce_special_routing = False
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_lef_pins = False
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)

# Cells by threshold voltage (LVT green, RVT grey, SLVT orange), macros blue,
# fences red, signal pins black
styles = {
    "RVTN.OBS": (0xa8a8a8, 0xa8a8a8, 1, 0),
    "LVTN.OBS": (0x70b070, 0x70b070, 1, 0),
    "SLVTN.OBS": (0xf08020, 0xf08020, 1, 0),
    "M4.OBS": (0x2050a0, 0x90b0e0, 1, 0),
    "REGIONS": (0xc02020, 0xc02020, 2, 1),
}
view.clear_layers()
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in styles:
        style = styles[name]
    elif name.endswith(".PIN") and name[:2] in ("M4", "M5", "M6", "M7"):
        style = (0x000000, 0x000000, 1, 0)
    else:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.frame_color, node.fill_color, node.width, node.dither_pattern = style
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1100, 580)

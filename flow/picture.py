# ----------------------------------------------------------------------------
# picture.py : PNG of a placed otdoa_rx from its DEF
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/picture.py -rd def_file=IN.def -rd png=OUT.png
# OpenROAD's save_image writes no file on this machine, so KLayout draws it.
import json
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for master in json.load(open("design.json"))["macros"]:
    for folder in (sram, platform):
        path = os.path.join(folder, "lef", master + ".lef")
        if os.path.exists(path):
            lefs.append(path)
            break

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, macros and pins: rails and vias would hide the placement
for layer in view.each_layer():
    name = layer.source
    layer.visible = not ("VIA" in name.upper() or "TopMetal" in name or name.startswith("Metal1"))

view.save_image(png, 3000, 800)

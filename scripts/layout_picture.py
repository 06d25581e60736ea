"""Draws a placed or routed DEF of the block as a PNG, with the kit's LEF views.

Run with klayout -b -r scripts/layout_picture.py -rd def=FILE -rd png=FILE.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
kit = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

def_file = globals().get("def")
png_file = globals().get("png")
if not def_file or not png_file or not os.path.exists(def_file):
    sys.exit("layout_picture: give -rd def=EXISTING.def -rd png=OUT.png")

lefs = [
    os.path.join(kit, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "lef", "sg13g2_stdcell.lef"),
]
for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_1P_256x32_c2_bm_bist"):
    lefs.append(os.path.join(sram, name + ".lef"))
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit("layout_picture: missing view " + lef)

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print("layout_picture: wrote", png_file)

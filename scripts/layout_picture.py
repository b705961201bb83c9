"""Render a DEF of a saved stage to a PNG with KLayout, for the run records and the README.

usage: layout_picture.py DEF PNG [LEF ...]
"""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "fakeram_256x128.lef"), os.path.join(platform, "fakeram7_64x256.lef")]
lefs += sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 900, 650)

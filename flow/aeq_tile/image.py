import os
import sys

import klayout.db as db
import klayout.lay as lay

# PLACED TILE PICTURE
# The DEF is read with the kit's LEFs, so cells show as their outlines and pins.
def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in os.environ["ASAP7_PLACE_VT"].split():
    lef_files.append(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt.replace("VT", "")))
lef_files.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, 1800, 1100)

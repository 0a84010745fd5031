# Placed slice picture

import os
import pya

kit_dir = os.path.abspath(os.environ["KIT_DIR"])
stage_dir = os.path.abspath(os.environ["STAGE_DIR"])

# Read the placed DEF over the kit's LEF views, with absolute paths because
# the reader counts relative ones from the DEF's folder
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [
    f"{kit_dir}/lef/asap7_tech_1x_201209.lef",
    f"{kit_dir}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{kit_dir}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{kit_dir}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{kit_dir}/lef/fakeram_256x64.lef",
]
config.produce_cell_outlines = True

# Draw every layer on white, the whole hierarchy, fitted to the die
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(f"{stage_dir}/detail_place.def", options, True)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(f"{stage_dir}/placed.png", 1600, 850)
print(f"picture: {stage_dir}/placed.png")

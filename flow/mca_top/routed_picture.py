# Routed top picture

import os
import pya

stage_dir = os.path.abspath(os.environ["STAGE_DIR"])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(f"{stage_dir}/final.gds", True)
view.add_missing_layers()

# Show the signal layers M2 to M7 of the top and the slices, without the
# supply mesh above them (the kit's layer numbers are 20 to 70)
shown = {20: "#c0c0c0", 30: "#9bbb59", 40: "#4f81bd", 50: "#f79646", 60: "#8064a2", 70: "#c0504d"}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer in shown and properties.source_datatype == 0:
        properties.fill_color = int(shown[properties.source_layer][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = False
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(f"{stage_dir}/routed.png", 2400, 640)
print(f"picture: {stage_dir}/routed.png")

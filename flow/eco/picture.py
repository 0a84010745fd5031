# ECO layout picture with the new cells marked

import os
import re
import pya

kit_dir = os.path.abspath(os.environ["KIT_DIR"])
release_def = os.path.abspath(os.environ["RELEASE_DEF"])
eco_def = os.path.abspath(os.environ["ECO_DEF"])
picture = os.path.abspath(os.environ["PICTURE"])

# Name the components of a DEF, fill and taps aside
def component_names(path):
    names = set()
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match and not re.match(r"^(FILLER|TAPCELL)", match.group(2)):
                    names.add(match.group(1))
    if not names:
        raise SystemExit(f"picture: no components read from {path}")
    return names

new_names = component_names(eco_def) - component_names(release_def)
print(f"picture: {len(new_names)} cells of {eco_def} are not in {release_def}")

# Read the ECO's DEF over the kit's LEF views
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
config.instance_property_name = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(eco_def, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Take each master's size from its LEF
sizes = {}
for lef in config.lef_files:
    with open(lef) as text:
        for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
            sizes[master] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

# Draw the release's cells in grey, the banks in blue and the new cells in
# red, each new cell grown by 0.5 um so that it shows at this scale
old_layer = layout.layer(1000, 0, "release")
bank_layer = layout.layer(1001, 0, "banks")
new_layer = layout.layer(1002, 0, "new")
grow = int(round(0.5 / layout.dbu))
drawn = 0
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name not in sizes or re.match(r"^(FILLER|TAP)", cell_name):
        continue
    box = sizes[cell_name].transformed(instance.trans)
    name = str(instance.property(1) or "").replace("\\", "")
    if cell_name.startswith("fakeram"):
        top.shapes(bank_layer).insert(box)
    elif name in new_names or name.replace("[", "\\[").replace("]", "\\]") in new_names:
        top.shapes(new_layer).insert(box.enlarged(grow, grow))
        drawn += 1
    else:
        top.shapes(old_layer).insert(box)
if drawn == 0:
    raise SystemExit("picture: no new cell found in the layout")
print(f"picture: {drawn} new cells marked")

colours = {"release": "#d0d0d0", "banks": "#1f3864", "new": "#e00000"}
view.clear_layers()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = layout.get_info(properties.layer_index()).name or ""
    if name in colours:
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = False
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 740)
print(f"picture: {picture}")

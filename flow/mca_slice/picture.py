# Slice layout pictures

import os
import re
import pya

kit_dir = os.path.abspath(os.environ["KIT_DIR"])
stage_dir = os.path.abspath(os.environ["STAGE_DIR"])
def_name = os.environ.get("PICTURE_DEF", "detail_place.def")
picture = os.environ.get("PICTURE", "placed.png")
routed = picture == "routed.png"

# Read the DEF over the kit's LEF views, with absolute paths because the
# reader counts relative ones from the DEF's folder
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
if routed:
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
view.load_layout(f"{stage_dir}/{def_name}", options, True)
view.add_missing_layers()

# Draw the routed slice as its blocks: the registers of each block in a
# colour of their own, the logic between them in grey, the banks and the
# clock tree, over the signal wires of M2 to M4. The supply grid stays out.
if routed:
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # Take each master's size from its LEF, since its cell holds no outline
    sizes = {}
    for lef in config.lef_files:
        with open(lef) as text:
            for master, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.S | re.M):
                sizes[master] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

    blocks = [
        ("slot arrays", r"^u_slot_array\.", "#4f81bd"),
        ("searches", r"^port\\?\[\d\\?\]\.u_search\.", "#9bbb59"),
        ("output queues", r"^port\\?\[\d\\?\]\.u_out_queue\.", "#f79646"),
        ("credits", r"^(port\\?\[\d\\?\]\.u_credit|return_|window_)", "#8064a2"),
        ("read path", r"^(u_read_path|in_)", "#c0504d"),
        ("report", r"^u_seg_report\.", "#4bacc6"),
        ("clock tree", r"^(clkbuf|delaybuf|clknet|u_store.*_clock_buffer)", "#000000"),
    ]
    logic_layer = layout.layer(1000, 0, "logic")
    bank_layer = layout.layer(1001, 0, "banks")
    block_layers = [layout.layer(1002 + index, 0, label) for index, (label, _, _) in enumerate(blocks)]
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if cell_name not in sizes or re.match(r"^(FILLER|TAP)", cell_name):
            continue
        box = sizes[cell_name].transformed(instance.trans)
        if cell_name.startswith("fakeram"):
            top.shapes(bank_layer).insert(box)
            continue
        name = str(instance.property(1) or "")
        target = logic_layer
        for (label, pattern, colour), layer in zip(blocks, block_layers):
            if re.match(pattern, name):
                target = layer
                break
        top.shapes(target).insert(box)

    shown = {"M3": "#e8e8e8", "M4": "#dcdcdc"}
    colours = {"logic": "#b0b0b0", "banks": "#1f3864"}
    colours.update({label: colour for label, _, colour in blocks})
    view.clear_layers()
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index())
        name = info.name or ""
        if name in colours:
            properties.fill_color = int(colours[name][1:], 16)
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 0
            properties.visible = True
        elif name in shown:
            properties.fill_color = int(shown[name][1:], 16)
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 0
            properties.visible = True
        else:
            properties.visible = False
        node.next()

view.max_hier()
view.zoom_fit()
width, height = (1400, 740) if routed else (1600, 850)
view.save_image(f"{stage_dir}/{picture}", width, height)
print(f"picture: {stage_dir}/{picture}")

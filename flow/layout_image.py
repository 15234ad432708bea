# =============================================================================
# layout_image.py  Layout picture with each unit in colour
# =============================================================================
#
# Run with KLayout's Python: layout_image.py LEVEL DEF PNG [LEF ...]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Instance name prefix, legend name and colour of each unit
UNITS = {
    "mxu_tile": [
        ("window_network/", "window network", 0xE41A1C),
        ("g_lane[0].", "lane 0", 0x377EB8),
        ("g_lane[1].", "lane 1", 0x4DAF4A),
        ("g_lane[2].", "lane 2", 0x984EA3),
        ("g_lane[3].", "lane 3", 0xFF7F00),
        ("g_lane[4].", "lane 4", 0xA6CEE3),
        ("g_lane[5].", "lane 5", 0xB15928),
        ("input_", "input register", 0x222222),
        ("tap_", "tap register", 0xF781BF),
    ],
    "ganymede_mxu": [
        ("u_tile[", "tiles", 0x9ECAE1),
        ("u_checker.g_buffer[", "SRAMs", 0x636363),
        ("u_sequencer.", "sequencer and rank A", 0xE41A1C),
        ("u_result_merge.", "result merge", 0x4DAF4A),
        ("u_checker.", "checker", 0x984EA3),
        ("u_ahb_regs.", "control", 0xFF7F00),
    ],
}
OTHER_COLOUR = 0xBBBBBB


def macro_sizes(extra_lefs):
    sizes = {}
    for path in [os.path.join(PLATFORM, name) for name in LEFS[1:]] + extra_lefs:
        text = open(path).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def main(level, def_path, image_path, extra_lefs):
    units = UNITS[level]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, name) for name in LEFS] + extra_lefs
    config.instance_property_name = 1
    options.lefdef_config = config

    view = lay.LayoutView()
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    sizes = macro_sizes(extra_lefs)

    # Unit layers
    unit_layers = [layout.layer(db.LayerInfo(1000 + number, 0, label)) for number, (_, label, _) in enumerate(units)]
    other_layer = layout.layer(db.LayerInfo(1999, 0, "other cells"))
    boxes = []
    for inst in top.each_inst():
        name = inst.property(1)
        if name is None or inst.cell.name not in sizes:
            continue
        name = name.replace("\\", "")
        if name.startswith("PHY_") or name.startswith("TAP_") or name.startswith("FILLER"):
            continue
        width, height = sizes[inst.cell.name]
        box = inst.dcplx_trans * db.DBox(0, 0, width, height)
        layer = other_layer
        for number, (prefix, _, _) in enumerate(units):
            if name.startswith(prefix):
                layer = unit_layers[number]
                break
        boxes.append((layer, box))
    for layer, box in boxes:
        top.shapes(layer).insert(box)

    # Show the unit layers over the supply straps and pins
    view.clear_layers()
    for name, colour in (("M5", 0xCCCCCC), ("M6", 0xAAAAAA)):
        for info_index in layout.layer_indexes():
            info = layout.get_info(info_index)
            if info.name == name or info.name.startswith(name + ".") or info.name.startswith(name + "_"):
                props = lay.LayerPropertiesNode()
                props.source = f"{info.name}@{index + 1}"
                props.fill_color = colour
                props.frame_color = colour
                props.dither_pattern = 5
                view.insert_layer(view.end_layers(), props)
    for number, (_, label, colour) in enumerate(units):
        props = lay.LayerPropertiesNode()
        props.source = f"{1000 + number}/0@{index + 1}"
        props.name = label
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"1999/0@{index + 1}"
    props.fill_color = OTHER_COLOUR
    props.frame_color = OTHER_COLOUR
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    die = top.dbbox()
    width = 1200
    view.save_image(image_path, width, int(width * die.height() / die.width()))


if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in UNITS:
        sys.exit("usage: layout_image.py mxu_tile|ganymede_mxu DEF PNG [LEF ...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])

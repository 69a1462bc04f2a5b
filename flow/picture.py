import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_blockages = True
lefdef.produce_obstructions = True
lefdef.produce_pins = True
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_net_names = False
lefdef.produce_routing = os.environ.get("PICTURE_ROUTING") == "1"
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, "")
view.max_hier()

# SPARE GROUPS
# With a table of spares, each group is marked by a red box 2 um larger than its cells on every side, since
# the cells alone are too small to see at this scale.
if os.environ.get("PICTURE_SPARES"):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(pya.LayerInfo(1000, 0, "spares"))
    groups = {}
    with open(os.environ["PICTURE_SPARES"]) as table:
        next(table)
        for line in table:
            group, _, master, x, y, _ = line.split("\t")
            cell = layout.cell(master)
            width = cell.bbox().width() * layout.dbu if cell else 0.0
            box = groups.setdefault(group, [float(x), float(y), float(x), float(y)])
            box[0] = min(box[0], float(x))
            box[1] = min(box[1], float(y))
            box[2] = max(box[2], float(x) + width)
            box[3] = max(box[3], float(y) + 0.27)
    for x0, y0, x1, y1 in groups.values():
        top.shapes(marker).insert(pya.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff2020
    properties.frame_color = 0xff2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 620)

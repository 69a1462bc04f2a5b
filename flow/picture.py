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
# the cells alone are too small to see at this scale. With a table of the spares that a fix in metal used as
# well, each used spare gets a blue box 1 um larger than the cell, drawn over its group's box.
def mark(number, name, boxes, margin, colour):
    layout = view.cellview(0).layout()
    layer = layout.layer(pya.LayerInfo(number, 0, name))
    for x0, y0, x1, y1 in boxes:
        view.cellview(0).cell.shapes(layer).insert(pya.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


used = set()
if os.environ.get("PICTURE_SPARES_USED"):
    if not os.environ.get("PICTURE_SPARES"):
        raise SystemExit("PICTURE_SPARES_USED needs PICTURE_SPARES for the places of the spares")
    with open(os.environ["PICTURE_SPARES_USED"]) as table:
        if next(table).rstrip("\n").split("\t") != ["group", "instance", "master", "use"]:
            raise SystemExit("%s has no table of used spares" % os.environ["PICTURE_SPARES_USED"])
        used = {line.split("\t")[1] for line in table if line.strip()}

if os.environ.get("PICTURE_SPARES"):
    layout = view.cellview(0).layout()
    groups = {}
    cells = {}
    with open(os.environ["PICTURE_SPARES"]) as table:
        next(table)
        for line in table:
            group, instance, master, x, y, _ = line.split("\t")
            cell = layout.cell(master)
            width = cell.bbox().width() * layout.dbu if cell else 0.0
            cells[instance] = (float(x), float(y), float(x) + width, float(y) + 0.27)
            box = groups.setdefault(group, [float(x), float(y), float(x), float(y)])
            box[0] = min(box[0], float(x))
            box[1] = min(box[1], float(y))
            box[2] = max(box[2], float(x) + width)
            box[3] = max(box[3], float(y) + 0.27)
    missing = sorted(used - set(cells))
    if missing:
        raise SystemExit("used spares not in the spare table: " + ", ".join(missing))
    mark(1000, "spares", groups.values(), 2, 0xff2020)
    if used:
        mark(1001, "used spares", [cells[name] for name in sorted(used)], 1, 0x2080ff)

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 620)

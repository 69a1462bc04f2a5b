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
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, "")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 620)

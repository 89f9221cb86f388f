import os
import pya

lef_folder = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = ["asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a",
             "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64",
             "fakeregfile_64x64"]

# LAYOUT WITHOUT WIRES
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [lef_folder + name + ".lef" for name in lef_names]
lefdef.macro_resolution_mode = 1
routed = os.environ.get("ROUTED", "0") == "1"
lefdef.produce_special_routing = False
lefdef.produce_routing = routed
lefdef.produce_lef_pins = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()

# CELLS, MACROS AND PINS
view.clear_layers()
layers = [("OUTLINE", 0x3070b0, 1), ("M4.OBS", 0x909090, 0), ("M4.PIN", 0xe02020, 0), ("M5.PIN", 0xe02020, 0)]

# SIGNAL WIRES
# On the routed layout the upper layers are drawn over the cells, M6 and M7 darkest.
if routed:
    layers += [("M4", 0xa0c0e0, 1), ("M5", 0x80b080, 1), ("M6", 0xd08030, 1), ("M7", 0x802080, 0)]
for name, colour, dither in layers:
    index = layout.find_layer(pya.LayerInfo.from_string(name))
    if index is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image_file, 1000, 700)

import pya

# Variables from the command line (klayout -rd name=value)
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
image = globals()["image"]
size = int(globals().get("size", "1600"))

# READ

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "DIEAREA"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.obstructions_datatype = 3
config.produce_placement_blockages = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_special_routing = True
config.produce_routing = True
config.produce_via_geometry = False
config.produce_labels = False
config.layer_map = pya.LayerMap.from_string(
    "M1 : 19/0\nM2 : 20/0\nM3 : 30/0\nM4 : 40/0\nM5 : 50/0\nM6 : 60/0\n"
    "M7 : 70/0\nM8 : 80/0\nM9 : 90/0\n"
    "M3.PIN : 30/251\nM4.PIN : 40/251\nM5.PIN : 50/251\nM6.PIN : 60/251\nM7.PIN : 70/251\n"
    "M4.OBS : 40/3\nDIEAREA : 235/0\n"
)
config.read_all_layers = False
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS

# Cell outlines in grey, macros and partitions in brown (their M4 blockage and
# supply bars), M5 and M6 straps in blue and red, signal pins in black. Rails
# on M1 and M2 and the top straps on M7 to M9 are left out, since they hide
# the cells.
styles = [
    ("235/0", "#9e9e9e", 1, False),
    ("40/3", "#a1887f", 1, True),
    ("40/251", "#a1887f", 0, True),
    ("50/0", "#1e88e5", 0, True),
    ("60/0", "#e53935", 0, True),
    ("60/251", "#e53935", 0, True),
    ("30/251", "#000000", 0, True),
    ("50/251", "#000000", 0, True),
]
view.clear_layers()
for source, colour, dither, filled in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = int(colour[1:], 16)
    layer.fill_color = int(colour[1:], 16)
    layer.dither_pattern = dither if filled else 1
    layer.transparent = True
    view.insert_layer(view.end_layers(), layer)

# IMAGE

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# The longer side of the die gets the full size.
box = view.active_cellview().cell.dbbox()
scale = size / max(box.width(), box.height())
width = int(box.width() * scale)
height = int(box.height() * scale)
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(image, width, height)

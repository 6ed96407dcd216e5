"""Picture of a routed level: signal wires on M2 to M7 over the cell rows, from the DEF and the LEFs."""
import glob
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, platform = sys.argv[1:4]
block_lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + block_lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 1/0"
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_via_geometry = False
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_pins = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layout = view.active_cellview().layout()

# layers drawn, bottom to top: (layer name in the DEF reader, colour)
styles = [
    ("OUTLINE", 0xdde6ee),
    ("M2", 0x4a90d9),
    ("M3", 0x50a050),
    ("M4", 0xd9a030),
    ("M5", 0xc04040),
    ("M6", 0x8050b0),
    ("M7", 0x30a0a0),
    ("M3.PIN", 0x202020),
    ("M5.PIN", 0x202020),
]
view.clear_layers()
for name, colour in styles:
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.name == name:
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px")

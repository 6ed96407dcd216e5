"""Picture of a placed level: cell outlines, placement blockages, M5 and M6 straps and pins, from the DEF and the LEFs."""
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
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE : 2/0"
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_via_geometry = False
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_pins = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layout = view.active_cellview().layout()

# Hard blocks are drawn on a layer of their own. The reader puts their outlines on the same
# layer as the cells', and a tile then looks like a strip packed with cells.
top = layout.top_cell()
block_names = {layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).name in {lef.rsplit("/", 1)[-1][:-4] for lef in block_lefs}}
block_layer = layout.layer(db.LayerInfo(3, 0, "BLOCK"))
for instance in top.each_inst():
    if instance.cell.name in block_names:
        top.shapes(block_layer).insert(instance.bbox())

# layers drawn, bottom to top: (layer name in the DEF reader, colour, fill pattern)
styles = [
    ("BLOCK", 0xd8d8d8, 0),
    ("OUTLINE", 0x9ab8d8, 0),
    ("BLOCKAGE", 0xf0d060, 0),
    ("M5", 0xb0b0b0, 1),
    ("M6", 0xc09060, 1),
    ("M3.PIN", 0xd02020, 0),
    ("M4.PIN", 0xd02020, 0),
    ("M5.PIN", 0xd02020, 0),
]
view.clear_layers()
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    for name, colour, pattern in styles:
        if info.name == name:
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}"
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = pattern
            props.transparent = name in ("M5", "M6")
            if name == "BLOCK":
                props.frame_color = 0x202020
                props.width = 2
            view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px")

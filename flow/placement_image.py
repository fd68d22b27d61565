# Placement picture: klayout -zz -r placement_image.py -rd layout_file=DEF -rd lef_files="..." -rd image_file=PNG
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(layout_file, options)

# Taps every 14 um would cover the picture
top = layout.top_cell()
taps = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("sky130_fd_sc_hd__tap")]
for inst in taps:
    inst.delete()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Cells, SRAM obstructions, soft blockages and the block's own pins, later ones drawn over earlier ones
styles = [
    ("OUTLINE", 0x3060c0, 0, 1, 99),
    ("met4.OBS", 0xb0b0b0, 0, 1, 99),
    ("PLACEMENT_BLK", 0xe08020, 9, 0, 99),
    ("met2.PIN", 0xc00000, 0, 0, 1),
    ("met3.PIN", 0xc00000, 0, 0, 1),
]
for name, colour, pattern, lowest, highest in styles:
    properties = pya.LayerProperties()
    properties.source = f"{name}@1"
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties.source_layer = layout.get_info(index).layer
            properties.source_datatype = layout.get_info(index).datatype
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.lower_hier_level = lowest
    properties.upper_hier_level = highest
    properties.width = 4 if name.endswith(".PIN") else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_file, 1800, 1250)

# PNG of a placed or routed DEF, with the kit's layer colours and without the TopMetal2 straps

import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
reader = options.lefdef_config
reader.map_file = platform + "/sg13g2.map"
reader.read_lef_with_def = False
reader.lef_files = lefs.split()
reader.macro_resolution_mode = 1
reader.produce_cell_outlines = True
reader.cell_outline_layer = "OUTLINE (255/0)"
options.lefdef_config = reader

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in (133, 134):  # TopVia2 and TopMetal2
        properties.visible = False
    if properties.source_layer == 255:  # cell outlines
        properties.fill_color = 0x404040
        properties.frame_color = 0x404040
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))

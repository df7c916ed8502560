import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()

# signal metals only, so the partitions' contents show through the supply straps
shown = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
colors = {8: 0x3060c0, 10: 0xc03030, 30: 0x30a030, 50: 0xc08000, 67: 0x8030c0, 126: 0x606060}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in shown and properties.source_datatype == 0:
        properties.visible = True
        properties.fill_color = colors[properties.source_layer]
        properties.frame_color = colors[properties.source_layer]
        properties.dither_pattern = 1
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 900, 604)

# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
# draws M3 to M7 over the macro outlines; the cell layers and the M1 and M2
# rails are left out, so the floorplan stays readable
import pya

signal_layers = {30: "#20a040", 40: "#e08000", 50: "#c02020", 60: "#9040c0", 70: "#008080"}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in signal_layers and info.datatype == 0:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@1" % info.layer
        properties.fill_color = int(signal_layers[info.layer][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#000000")
view.zoom_fit()
view.save_image(png, 900, 620)

# Picture of the routed cuesta_iq from its GDS: wires on M2 to M7, the upper
# layers drawn over the lower
# Run: klayout -b -rd gds_file=FILE -rd out_file=PNG -r flow/layout_image.py
import pya

# GDS layer, colour
SHOWN = {
    20: "#3060c0",   # M2
    30: "#30a0a0",   # M3
    40: "#40a040",   # M4
    50: "#c0a020",   # M5
    60: "#d06020",   # M6
    70: "#c02060",   # M7
}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.clear_layers()
layout = view.cellview(0).layout()
for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).layer):
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in SHOWN:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.fill_color = int(SHOWN[info.layer][1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out_file, 1600, 1000)

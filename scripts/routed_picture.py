import pya

# Signal metal by layer and the die outline. The cells' own layers and the M8
# and M9 supply mesh would only cover the picture at this scale.
SHOWN = [
    (20, "#c8c8f0"),  # M2
    (30, "#a0d8a0"),  # M3
    (40, "#f0c070"),  # M4
    (50, "#e07070"),  # M5
    (60, "#70a0e0"),  # M6
    (70, "#b070c0"),  # M7
    (235, "#000000"),  # outlines
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, False)  # noqa: F821 - set by klayout -rd
layout = view.cellview(index).layout()
view.clear_layers()
for number, colour in SHOWN:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if number != 235 else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
size = int(width)  # noqa: F821
view.save_image(png, size, max(100, int(size * box.height() / box.width())))  # noqa: F821

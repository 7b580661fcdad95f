import pya

# Macro outlines, the supply mesh and the signal metal, without the cells'
# inner layers, which at this scale only grey the picture.
SHOWN = {
    "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90, "BOUNDARY": 100,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)  # noqa: F821 - set by klayout -rd
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
layout = view.cellview(index).layout()
shown = set(SHOWN.values())
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    node.next()
view.zoom_fit()
size = int(width)  # noqa: F821
box = view.box()
view.save_image(png, size, max(200, int(size * box.height() / box.width())))  # noqa: F821

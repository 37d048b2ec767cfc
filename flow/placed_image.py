import re

import pya

# CELLS AND MACROS ONLY
# The straps on M5 to M9 would cover the cells, so those layers and their vias are hidden.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if re.search(r"\b(M[5-9]|V[4-8])\b", properties.source):
        properties.visible = False
    layer.next()

view.zoom_fit()
view.save_image(out, 560, 780)

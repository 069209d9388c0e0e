# ----------------------------------------------------------------------------
# gds_picture.py
# Picture of the routed GDS with its wiring layers
# ----------------------------------------------------------------------------

import pya

# Run as klayout -zz -r gds_picture.py -rd gds=... -rd lyp=... -rd out=...
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal metals M2 to M7 and the M8 and M9 straps, drawn purpose only
shown = {20, 30, 40, 50, 60, 70, 80, 90}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 2400, 1500)

import pya

# KLayout -rd gds=... -rd lyp=... -rd png=...
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Fill and the cells' own M1 hide the wiring at this size, so only M2 and up are drawn.
for layer in view.each_layer():
    source = layer.source
    layer.visible = any(source.startswith("%d/" % number) for number in (20, 30, 40, 50, 60, 25, 35, 45, 55))
view.save_image(png, 900, 720)

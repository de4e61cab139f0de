# Renders a DEF with its LEFs to a PNG: cell and macro outlines, the supply straps and the pins.
#   klayout -zz -rd def_file=... -rd lefs=... -rd image=... -r flow/layout_image.py
import pya

shown = {"OUTLINE", "PLACEMENT_BLK", "Metal5", "TopMetal1", "Metal2.PIN", "Metal3.PIN", "Metal4.PIN"}
# a routed picture names its own layers (-rd layers="Metal2 Metal3 ...")
if "layers" in globals():
    shown = set(layers.split())

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
# nets to draw over the rest, by a pattern on their names (-rd nets="bist_.*") or listed one a line
# in a file (-rd net_file=...)
if "net_file" in globals():
    listed = set(line.strip() for line in open(net_file) if line.strip())
    nets = "(?!)"
if "nets" in globals():
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    index = layers.current().layer_index()
    node = layers.current().dup()
    node.visible = index >= 0 and layout.get_info(index).name in shown
    view.set_layer_properties(layers, node)
    layers.next()

if "nets" in globals():
    import re
    pattern = re.compile(nets)
    top = layout.top_cell()
    marked = layout.layer(pya.LayerInfo(1000, 0, "NETS"))
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.startswith("Metal") or info.name.endswith(".PIN"):
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            name = shapes.shape().property("net")
            if name is not None and (pattern.fullmatch(str(name)) or ("net_file" in globals() and str(name) in listed)):
                top.shapes(marked).insert(shapes.shape().polygon.transformed(shapes.trans()))
                count += 1
            shapes.next()
    if not count:
        raise SystemExit("layout image: no wiring of a net matching " + nets)
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        if node.layer_index() == marked:
            node.visible = True
            node.fill_color = 0xff0000
            node.frame_color = 0xff0000
            node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()
    print("layout image: %d shapes of nets matching %s" % (count, nets))

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
# a window in um (-rd box="x1 y1 x2 y2"), else the whole block
if "box" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in box.split()]))
else:
    view.zoom_fit()
view.save_image_with_options(image, 1500, 1000, 0, 0, 0, pya.DBox(), False)
print("layout image:", image)

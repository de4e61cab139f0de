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

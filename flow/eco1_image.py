# Renders the routed layout around the cells that an ECO added to its start, each added cell in red.
#   klayout -zz -rd def_file=... -rd start_def=... -rd lefs=... -rd image=... -r flow/eco1_image.py
import pya

shown = {"OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5"}


def components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            names.add(line.split()[1])
    return names


# fill is placed anew by every finishing step, so it is left out
names = {name for name in components(def_file) - components(start_def) if not name.startswith("FILLER_")}

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_inst_names = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# cell sizes from the LEFs, places from the DEF's components (a DEF point is the placed cell's lower left)
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and len(fields) >= 4 and fields[0] == "SIZE":
            sizes[macro] = (float(fields[1]), float(fields[3]))
def_units = 1000.0
marker = layout.layer(pya.LayerInfo(1000, 0, "ADDED"))
area = pya.Box()
found = 0
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        def_units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    fields = line.split()
    if not in_components or len(fields) < 9 or fields[0] != "-" or fields[1] not in names:
        continue
    width, height = sizes[fields[2]]
    at = fields.index("(")
    x = float(fields[at + 1]) / def_units
    y = float(fields[at + 2]) / def_units
    box = pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
    top.shapes(marker).insert(box)
    area = area + box
    found += 1
if not found:
    raise SystemExit("no added cell found in " + def_file)

layers = view.begin_layers()
while not layers.at_end():
    index = layers.current().layer_index()
    node = layers.current().dup()
    node.visible = index >= 0 and layout.get_info(index).name in shown
    view.set_layer_properties(layers, node)
    layers.next()
added_layer = pya.LayerPropertiesNode()
added_layer.source_layer_index = marker
added_layer.frame_color = 0xFF0000
added_layer.fill_color = 0xFF0000
added_layer.dither_pattern = 1
added_layer.width = 3
view.insert_layer(view.end_layers(), added_layer)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(area.to_dtype(layout.dbu).enlarged(40.0, 40.0))
view.save_image_with_options(image, 1500, 1000, 0, 0, 0, pya.DBox(), False)
print("layout image: %d added cells in %s" % (found, image))

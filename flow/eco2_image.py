# Renders the routed layout around the spares that a metal-only change used, the used spares in red and
# the changed nets' new wiring in blue.
#   klayout -zz -rd def_file=... -rd used=used_spares.csv -rd changed=changed_nets.txt -rd lefs=... -rd image=... \
#     -r flow/eco2_image.py
import pya

shown = {"OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5"}

used_names = set()
for line in open(used):
    fields = line.strip().split(",")
    if len(fields) == 4 and fields[0].startswith("spare_"):
        used_names.add(fields[0])
changed_names = {line.strip() for line in open(changed) if line.strip()}
if not used_names or not changed_names:
    raise SystemExit("no used spare in " + used + " or no changed net in " + changed)

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            macro = fields[1]
        elif macro and len(fields) >= 4 and fields[0] == "SIZE":
            sizes[macro] = (float(fields[1]), float(fields[3]))

# used spares from the DEF's components, changed wiring from its nets
def_units = 1000.0
spare_marker = layout.layer(pya.LayerInfo(1000, 0, "USED"))
wire_marker = layout.layer(pya.LayerInfo(1001, 0, "CHANGED"))
area = pya.Box()
found = 0
section = None
net = None
points = []
routing = False
skip_group = False
segments = 0


def flush_points():
    global segments
    for first, second in zip(points, points[1:]):
        box = pya.DBox(min(first[0], second[0]) - 0.2, min(first[1], second[1]) - 0.2,
                       max(first[0], second[0]) + 0.2, max(first[1], second[1]) + 0.2)
        top.shapes(wire_marker).insert(box.to_itype(layout.dbu))
        segments += 1
    points.clear()


for line in open(def_file):
    fields = line.split()
    if line.startswith("UNITS DISTANCE MICRONS"):
        def_units = float(fields[3])
    if line.startswith("COMPONENTS") or line.startswith("NETS"):
        section = fields[0]
        continue
    if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
        section = None
        continue
    if section == "COMPONENTS" and len(fields) >= 9 and fields[0] == "-" and fields[1] in used_names:
        width, height = sizes[fields[2]]
        at = fields.index("(")
        x = float(fields[at + 1]) / def_units
        y = float(fields[at + 2]) / def_units
        box = pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
        top.shapes(spare_marker).insert(box)
        area = area + box
        found += 1
    elif section == "NETS":
        if fields and fields[0] == "-":
            flush_points()
            net = fields[1] if fields[1] in changed_names else None
            routing = False
            skip_group = False
        if net is None:
            continue
        # points follow ROUTED or NEW; a net's pins "( INST PIN )" come before them, and a patch's
        # offsets "RECT ( dx1 dy1 dx2 dy2 )" are no point
        for index, token in enumerate(fields):
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                flush_points()
                routing = True
            elif token == "RECT":
                skip_group = True
            elif token == "(" and skip_group:
                skip_group = False
            elif token == "(" and routing and index + 2 < len(fields):
                x, y = fields[index + 1], fields[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if x == "*" else float(x) / def_units, last[1] if y == "*" else float(y) / def_units)
                points.append(point)
        if line.rstrip().endswith(";"):
            flush_points()
if found != len(used_names):
    raise SystemExit("%d of %d used spares found in %s" % (found, len(used_names), def_file))

layers = view.begin_layers()
while not layers.at_end():
    index = layers.current().layer_index()
    node = layers.current().dup()
    node.visible = index >= 0 and layout.get_info(index).name in shown
    view.set_layer_properties(layers, node)
    layers.next()
for marker, color in ((wire_marker, 0x0000FF), (spare_marker, 0xFF0000)):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = marker
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(area.to_dtype(layout.dbu).enlarged(60.0, 60.0))
view.save_image_with_options(image, 1500, 1000, 0, 0, 0, pya.DBox(), False)
print("layout image: %d used spares and %d changed wire segments in %s" % (found, segments, image))

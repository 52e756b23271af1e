# Layout picture
# Usage: klayout -zz -r scripts/layout_image.py -rd layout=LAYOUT.def -rd image=OUT.png [-rd wires=M6,M7]
#        [-rd marked=CELLS.txt] [-rd floorplan=1, for a DEF that holds no logic yet]
import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read the DEF with the technology, cell and macro LEFs, keeping instance names
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef",
    "fakeram_256x128.lef",
)]
config.produce_cell_outlines = True
config.instance_property_name = "name"

placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# Take each cell's size from its LEF, since the cells carry no shapes here
sizes = {}
for path in config.lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Colour cells by the unit that holds them
groups = [
    ("macros", None, "#6a3d9a"),
    ("camera L", "u_cam_l", "#1f78b4"),
    ("camera R", "u_cam_r", "#33a02c"),
    ("merge", "u_merge", "#e31a1c"),
    ("history and output", "u_history", "#ff7f00"),
    ("sequencer and ring", ("u_sequencer", "u_ring"), "#b15928"),
    ("gates without a unit name", "", "#c8c8c8"),
]

unnamed = len(groups) - 1

# Mark the cells that a file names, such as an ECO's new cells, on top
marked_names = set()
if globals().get("marked"):
    marked_names = {line.split()[0].replace("\\", "") for line in open(marked) if line.strip()}
    groups.append(("marked cells", None, "#000000"))

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("vse")
layers = [picture.layer(index + 1, 0) for index in range(len(groups) + 1)]
outline_layer = layers[-1]
canvas.shapes(outline_layer).insert(top.bbox())

# Copy the routed wires of the named layers, drawn faintly under the cells
wire_colours = {"M6": "#9ecae1", "M7": "#fdae6b"}
wire_layers = {}
wanted = [name for name in globals().get("wires", "").split(",") if name]
for index in placed.layer_indexes():
    info = placed.get_info(index)
    base = info.name.split(".")[0] if info.name else ""
    if base in wanted and info.name in (base, base + ".NET", base + ".SPNET", base + ".VIA"):
        target = wire_layers.setdefault(base, picture.layer(100 + wanted.index(base), 0))
        canvas.shapes(target).insert(top.begin_shapes_rec(index))
for base in wanted:
    print(f"layout_image: wires on {base}: {'drawn' if base in wire_layers else 'none found'}")


def group_of(name, is_macro):
    if is_macro:
        return 0
    for index, (_, prefix, _) in enumerate(groups[1:unnamed], start=1):
        prefixes = prefix if isinstance(prefix, tuple) else (prefix,)
        if any(name.startswith(p + ".") or name.startswith(p + "/") or name.startswith("\\" + p) for p in prefixes):
            return index
    return unnamed


counts = [0] * len(groups)
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    master = instance.cell
    if "_ASAP7_75t_" not in master.name and not master.name.startswith("fakeram"):
        continue
    index = group_of(name, master.name.startswith("fakeram"))
    width, height = sizes[master.name]
    box = pya.DBox(0, 0, width, height).to_itype(placed.dbu)

    # Draw a marked cell at least 1.5 um wide, so that it shows at this scale
    if name.replace("\\", "") in marked_names:
        index = len(groups) - 1
        box = pya.DBox(-0.6, -0.6, max(width, 0.9) + 0.6, max(height, 0.9) + 0.6).to_itype(placed.dbu)
    counts[index] += 1
    canvas.shapes(layers[index]).insert(box.transformed(instance.trans))

for (label, _, _), count in zip(groups, counts):
    print(f"layout_image: {count:6d} {label}")
if marked_names and counts[-1] == 0:
    raise SystemExit(f"layout_image: none of the {len(marked_names)} marked cells is in the DEF")
if sum(counts[1:unnamed]) == 0 and not globals().get("floorplan"):
    raise SystemExit("layout_image: no instance names were read from the DEF")

# Draw filled boxes, one colour a unit
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
colours = {picture.get_info(layer).layer: colour for (_, _, colour), layer in zip(groups, layers)}
for base, layer in wire_layers.items():
    colours[picture.get_info(layer).layer] = wire_colours.get(base, "#bbbbbb")
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    number = properties.source_layer
    if number in colours:
        properties.fill_color = 0xFF000000 | int(colours[number][1:], 16)
        properties.frame_color = 0xFF000000 | int(colours[number][1:], 16)
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0xFF000000
        properties.dither_pattern = 1
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()

# Save a small picture of the whole die
print(f"layout_image: writing {image}")
view.save_image(image, 1200, 620)

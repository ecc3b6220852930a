# Layout picture of the spare groups

import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lef_files = [platform + "/asap7sc7p5t_28_L_1x_220121a.lef", platform + "/asap7sc7p5t_28_SL_1x_220121a.lef",
             platform + "/fakeram7_256x256.lef", platform + "/fakeram7_64x256.lef"]

# Read cell sizes from the LEF files
sizes = {}
for path in lef_files:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Read the die, the keep-out and the placed cells from the DEF
text = open(os.environ["DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
keepout = None
for box in re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
    box = [float(v) / units for v in box]
    if abs(box[2] - box[0] - 25.0) < 0.01 and abs(box[3] - box[1] - 25.0) < 0.01:
        keepout = box
used = set()
if os.environ.get("USED"):
    used = set(line.split()[0] for line in open(os.environ["USED"]) if line.strip() and not line.startswith("#"))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", components, re.M)

# Draw the die, the macros, the keep-out, the logic and the spares on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ascoli_rnnt_spares")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
keepout_layer = layout.layer(3, 0)
logic_layer = layout.layer(4, 0)
spare_layer = layout.layer(5, 0)
used_layer = layout.layer(6, 0)
top.shapes(die_layer).insert(db.DBox(*die))
if keepout:
    top.shapes(keepout_layer).insert(db.DBox(*keepout))
spares = 0
groups = set()
found_used = 0
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    x = float(x) / units
    y = float(y) / units
    width, height = sizes.get(master, (1.0, 1.0))
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    elif name.startswith("spare_"):
        spares += 1
        groups.add(name.split("_")[1])
        # Widen each spare so that it shows at the picture's scale
        layer = used_layer if name in used else spare_layer
        found_used += name in used
        margin = 1.5 if name in used else 0.8
        top.shapes(layer).insert(db.DBox(x - margin, y - margin, x + width + margin, y + height + margin))
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        top.shapes(logic_layer).insert(db.DBox(x, y, x + width, y + height))
print(f"spare picture: {spares} spare and tie cells in {len(groups)} groups, {found_used} of {len(used)} used spares")
if spares == 0 or found_used != len(used):
    raise SystemExit("spare picture: spares missing from the DEF")

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
colours = {die_layer: (0x000000, 0xf4f4f4), macro_layer: (0x404080, 0xb0b0d8), keepout_layer: (0x806000, 0xf0d890),
           logic_layer: (0xc8c8c8, 0xd8d8d8), spare_layer: (0xc00000, 0xe00000), used_layer: (0x008000, 0x00c000)}
for layer_index, (frame, fill) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1600, 1000)
print(f"spare picture: wrote {os.environ['IMAGE']}")

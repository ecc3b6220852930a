# Layout picture of the change

import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lef_files = [platform + "/asap7sc7p5t_28_L_1x_220121a.lef", platform + "/fakeram7_256x256.lef",
             platform + "/fakeram7_64x256.lef"]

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
blockage = re.search(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
added = set(line.strip() for line in open(os.environ["CELLS"]) if line.strip())
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", components, re.M)

# Draw the die, the macros, the keep-out and the added cells on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ascoli_rnnt_eco1")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
keepout_layer = layout.layer(3, 0)
added_layer = layout.layer(4, 0)
top.shapes(die_layer).insert(db.DBox(*die))
if blockage:
    top.shapes(keepout_layer).insert(db.DBox(*[float(v) / units for v in blockage.groups()]))
found = 0
for name, master, x, y, orient in placed:
    x = float(x) / units
    y = float(y) / units
    width, height = sizes.get(master, (1.0, 1.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    elif name.replace("\\", "") in added:
        found += 1
        # Widen each added cell so that it shows at the picture's scale
        top.shapes(added_layer).insert(db.DBox(x - 0.6, y - 0.3, x + width + 0.6, y + height + 0.3))
print(f"eco picture: {found} of {len(added)} added cells drawn")
if found != len(added):
    raise SystemExit("eco picture: not every added cell was found in the DEF")

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
colours = {die_layer: (0x000000, 0xf4f4f4), macro_layer: (0x404080, 0xb0b0d8), keepout_layer: (0x806000, 0xf0d890),
           added_layer: (0xc00000, 0xe00000)}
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
print(f"eco picture: wrote {os.environ['IMAGE']}")

# ----------------------------------------------------------------------------
# layout_picture.py
# Picture of a placed or routed layout
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition = sys.argv[1]
picture = sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_128x64")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Spare cells, found by their prefix in the DEF, are marked by squares on a
# layer of their own.
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
layout = view.cellview(0).layout()
spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
spare_mark = 0.6
with open(definition) as text:
    units = 1000
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.lstrip().startswith("- spare_") and "_tie_" not in line:
            place = line.split("(")[1].split(")")[0].split()
            x, y = int(place[0]) / units, int(place[1]) / units
            box = db.DBox(x - spare_mark, y - spare_mark, x + spare_mark, y + spare_mark)
            layout.top_cell().shapes(spare_layer).insert(box)

# Cell rows on M1, macros on M4 and the outlines. A routed layout also shows
# its wiring on M6 and M7 and the M9 straps, each dithered, so that the rows
# and macros stay visible below them.
view.clear_layers()
shown = {"M1": "#9bbbe0", "M4": "#e08a3c", "OUTLINE": "#404040", "SPARE": "#d01010"}
if routed:
    shown.update({"M6": "#4f9f4f", "M7": "#a050a0", "M9": "#404040"})
dithered = {"OUTLINE": 1, "M6": 3, "M7": 3, "M9": 9}

# Each layer is drawn over the ones before it.
drawing_order = ["M1", "M4", "OUTLINE", "M6", "M7", "M9", "SPARE"]
layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in shown:
        layers.setdefault(info.name, []).append(info)
for name in drawing_order:
    for info in layers.get(name, []):
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(shown[name][1:], 16)
        node.frame_color = int(shown[name][1:], 16)
        node.dither_pattern = dithered.get(name, 0)
        view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, 900, 580)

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

# Cell rows on M1, macros on M4 and the outlines; wiring would hide them
view.clear_layers()
shown = {"M1": "#9bbbe0", "M4": "#e08a3c", "OUTLINE": "#404040"}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in shown:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(shown[info.name][1:], 16)
        node.frame_color = int(shown[info.name][1:], 16)
        node.dither_pattern = 0 if info.name != "OUTLINE" else 1
        view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, 900, 580)

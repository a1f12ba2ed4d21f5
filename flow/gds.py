# ----------------------------------------------------------------------------
# gds.py
# Final GDS from the routed DEF and cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ("R", "L", "SL")

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_128x64")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]

# The kit ships no layout of the memories, so their cells stay empty and
# are black boxes in the GDS.
abstract = re.compile(r"fake(ram|regfile)_.*")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The LEF files are named in full, because the technology file's own path
# counts from the DEF's folder and a miss there drops the vias silently.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

kit_names = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    kit_names.update(cell.name for cell in library.each_cell())

# The LEF views of the kit's cells are emptied, and reading the kit's GDS
# into the same layout then fills each of them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit_names:
        cell.clear()

for path in cell_gds:
    layout.read(path)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and not abstract.fullmatch(cell.name))
if missing:
    print(f"cells without a layout: {', '.join(missing)}")
    sys.exit(1)

# Without timestamps the same DEF gives the same GDS, byte for byte, which
# the base checksum of a metal-only change relies on.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells() - 1} cells below it")

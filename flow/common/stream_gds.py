# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs from klayout -rd
# ----------------------------------------------------------------------------

# def_file, gds_file, tech_file, lef_files (technology first), cell_gds and
# allow_empty (names of cells that may have no layout)
lef_files = lef_files.split()
cell_files = cell_gds.split()

# ----------------------------------------------------------------------------
# Technology and layer map
# ----------------------------------------------------------------------------

# The LEF list of the .lyt is relative to the DEF's folder, and a LEF that
# is not found only loses the vias with a warning. The full paths are given
# here instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader draws each placed cell from its LEF. Those views are
# emptied, so that the kit's layouts take their place under the same names.
# Vias are cells too, and keep what the reader drew.
macro_names = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro_names.add(match.group(1))

cell_names = set()
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        cell_names.add(instance.cell.name)
for name in cell_names:
    layout.cell(name).clear()

for path in cell_files:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Missing layouts
# ----------------------------------------------------------------------------

empty_allowed = re.compile(allow_empty)
missing = []
black_boxes = []
for name in sorted(cell_names):
    if not layout.cell(name).is_empty():
        continue
    if empty_allowed.fullmatch(name):
        black_boxes.append(name)
    else:
        missing.append(name)

if missing:
    print(f"stream_gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)
for name in black_boxes:
    print(f"stream_gds: {name} stays an empty cell")

# Without the time stamp, an unchanged layout streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream_gds: {len(cell_names)} cells under {top.name} written to {gds_file}")

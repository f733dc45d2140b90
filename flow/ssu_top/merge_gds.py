# ============================================================================
# merge_gds.py : hardened partition layout merged into the top GDS
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# Inputs from klayout -rd
# ----------------------------------------------------------------------------

# top_gds (the top with the partition as an empty cell), block_gds, block
# (the partition's cell name) and gds_file

layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()

holder = layout.cell(block)
if holder is None:
    print(f"merge_gds: {top_gds} has no cell {block}")
    sys.exit(1)
if not holder.is_empty():
    print(f"merge_gds: {block} in {top_gds} is not empty")
    sys.exit(1)
placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

# The partition's GDS brings its own copies of the standard cells, which are
# the kit's layouts, as in the top. Cells that the top already draws are
# kept, so that no shape is drawn twice, and the empty partition cell takes
# the partition's content. Empty cells such as the register files stay so.
partition = pya.Layout()
partition.read(block_gds)
source = partition.cell(block)
if source is None:
    print(f"merge_gds: {block_gds} has no cell {block}")
    sys.exit(1)
if abs(partition.dbu - layout.dbu) > 1e-12:
    print(f"merge_gds: database units differ ({partition.dbu} and {layout.dbu})")
    sys.exit(1)

mapping = {}
for index in source.called_cells():
    name = partition.cell(index).name
    if layout.has_cell(name) and name != block:
        mapping[index] = layout.cell(name).cell_index()
mapping[source.cell_index()] = holder.cell_index()

copied = []
for index in sorted(source.called_cells()):
    if index not in mapping:
        cell = layout.create_cell(partition.cell(index).name)
        mapping[index] = cell.cell_index()
        copied.append(index)

for index in [source.cell_index()] + copied:
    layout.cell(mapping[index]).copy_shapes(partition.cell(index))
    for instance in partition.cell(index).each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[array.cell_index]
        layout.cell(mapping[index]).insert(array)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every layer of the merged partition must draw what the partition's own
# GDS draws.
for info in partition.layer_infos():
    there = pya.Region(source.begin_shapes_rec(partition.layer(info)))
    here = pya.Region(holder.begin_shapes_rec(layout.layer(info)))
    if not (here ^ there).is_empty():
        print(f"merge_gds: layer {info} of {block} differs from {block_gds}")
        sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print(f"merge_gds: top cells {tops}, expected only {top.name}")
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: {placed} copies of {block} under {top.name}, "
      f"{len(copied)} cells of the partition added, written to {gds_file}")

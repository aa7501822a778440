# ============================================================================
# handoff_gds.py : top GDS with the partition's layout in place
# ============================================================================

import shutil
import sys

import pya

top_path    = input
top_name    = topcell
block_path  = block
block_name  = cell
expected    = int(count)
output_path = output


def fail(message):
    print(f"handoff_gds: {message}")
    sys.exit(1)


def is_empty(cell):
    layout = cell.layout()
    return cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


layout = pya.Layout()
layout.read(top_path)
top = layout.cell(top_name)
if top is None:
    fail(f"{top_path} has no cell {top_name}")
placed = layout.cell(block_name)
if placed is None:
    fail(f"{top_path} has no cell {block_name}")
placements = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
if placements != expected:
    fail(f"{top_path} places {block_name} {placements} times, not {expected}")

# The flow merges the partition's GDS when it exists at the time of the top's
# final stage, and leaves its cell empty otherwise. Only the empty case is
# rewritten, so that a complete GDS is handed off byte for byte.
if not is_empty(placed):
    shutil.copyfile(top_path, output_path)
    print(f"handoff_gds: {block_name} already in {top_path}, copied")
    sys.exit(0)

source = pya.Layout()
source.read(block_path)
block_top = source.cell(block_name)
if block_top is None or is_empty(block_top):
    fail(f"{block_path} has no layout for {block_name}")
if abs(source.dbu - layout.dbu) > 1e-9:
    fail(f"database units differ: {source.dbu} and {layout.dbu}")
placed.copy_tree(block_top)
if is_empty(placed):
    fail(f"merging {block_path} left {block_name} empty")
layout.write(output_path)
print(f"handoff_gds: {block_name} merged from {block_path}")

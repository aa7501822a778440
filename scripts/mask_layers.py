# ============================================================================
# mask_layers.py : GDS layers that differ between two releases
# ============================================================================

# klayout -b -r scripts/mask_layers.py -rd before=A.gds -rd after=B.gds
#   -rd topcell=NAME -rd lyp=LAYER_PROPERTIES -rd out=REPORT

import re
import sys

import pya

# Metal1 and the layers above it, by GDS layer number
METAL_STACK = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
               66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

arguments = globals()
for key in ("before", "after", "topcell", "lyp", "out"):
    if key not in arguments:
        raise RuntimeError(f"mask_layers.py: give -rd {key}=...")

# Layer names from the kit's layer properties
names = {}
with open(arguments["lyp"]) as handle:
    text = handle.read()
for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", text):
    names[source] = name
if not names:
    raise RuntimeError(f"mask_layers.py: no layer names in {arguments['lyp']}")


def load(path):
    layout = pya.Layout()
    layout.read(path)
    if layout.cell(arguments["topcell"]) is None:
        raise RuntimeError(f"mask_layers.py: no cell {arguments['topcell']} in {path}")
    return layout


layout_before = load(arguments["before"])
layout_after  = load(arguments["after"])

# ----------------------------------------------------------------------------
# Comparison cell by cell
# ----------------------------------------------------------------------------

def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instances(layout, cell):
    found = []
    for inst in cell.each_inst():
        found.append((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b)))
    return sorted(found)


def texts(cell, index):
    return sorted((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                  for shape in cell.shapes(index).each(pya.Shapes.STexts))


def layers_below(layout, cell_name, keys):
    # Layers that a cell holds with its children
    cell = layout.cell(cell_name)
    if cell is None:
        return set()
    return {key for key, index in keys.items() if not cell.bbox(index).empty()}


keys_before = layer_keys(layout_before)
keys_after  = layer_keys(layout_after)
all_keys = sorted(set(keys_before) | set(keys_after))

differs = {}
cells_before = {cell.name for cell in layout_before.each_cell()}
cells_after  = {cell.name for cell in layout_after.each_cell()}
for name in sorted(cells_before & cells_after):
    cell_before = layout_before.cell(name)
    cell_after  = layout_after.cell(name)

    for key in all_keys:
        region_before = pya.Region(cell_before.shapes(keys_before[key])) if key in keys_before else pya.Region()
        region_after  = pya.Region(cell_after.shapes(keys_after[key])) if key in keys_after else pya.Region()
        text_before = texts(cell_before, keys_before[key]) if key in keys_before else []
        text_after  = texts(cell_after, keys_after[key]) if key in keys_after else []
        xor = region_before ^ region_after
        if not xor.is_empty() or text_before != text_after:
            entry = differs.setdefault(key, {"cells": set(), "area": 0.0})
            entry["cells"].add(name)
            entry["area"] += xor.area() * layout_after.dbu * layout_after.dbu

    # A changed instance changes every layer of its cell.
    placed_before = instances(layout_before, cell_before)
    placed_after  = instances(layout_after, cell_after)
    if placed_before != placed_after:
        changed = set(placed_before) ^ set(placed_after)
        for child, *_ in changed:
            for key in layers_below(layout_before, child, keys_before) | layers_below(layout_after, child, keys_after):
                entry = differs.setdefault(key, {"cells": set(), "area": 0.0})
                entry["cells"].add(f"{name} (instances of {child})")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

failed = []
lines = [f"before {arguments['before']}", f"after  {arguments['after']}",
         f"{'layer':<22} {'gds':>8} {'mask':<10} {'cells':>6} {'xor um2':>12}"]
for key in sorted(differs, key=lambda key: (key[0] not in METAL_STACK, key)):
    source = f"{key[0]}/{key[1]}"
    mask = METAL_STACK.get(key[0], "")
    if not mask:
        failed.append(source)
    entry = differs[key]
    lines.append(f"{names.get(source, '?'):<22} {source:>8} {mask or 'BASE':<10} {len(entry['cells']):>6} {entry['area']:>12.3f}")
masks = sorted({METAL_STACK[key[0]] for key in differs if key[0] in METAL_STACK},
               key=lambda mask: list(METAL_STACK.values()).index(mask))
lines.append(f"masks changed: {' '.join(masks) if masks else 'none'}")
if failed:
    lines.append(f"MASKS FAIL: layers below Metal1 differ: {' '.join(failed)}")
else:
    lines.append("MASKS PASS: only Metal1 and the layers above it differ")

with open(arguments["out"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    sys.exit(1)

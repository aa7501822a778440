# ============================================================================
# density_fill.py : kit density fill for a finished GDS
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

ACTIV          = (1, 0)
ACTIV_FILL     = (1, 22)
ACTIV_NOFILL   = (1, 23)
GATPOLY        = (5, 0)
GATPOLY_FILL   = (5, 22)
CONT           = (6, 0)
TRANS          = (26, 0)
NWELL          = (31, 0)
NBULAY         = (32, 0)
PWELL_BLOCK    = (46, 21)
NO_METAL_FILL  = (160, 0)

# A placed cell that holds any of these has devices, and its outline is a
# keep-out for the front-end fill.
FRONT_END = (ACTIV, GATPOLY, CONT, NWELL)

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Sizes in um. A fill box is smallest to largest wide on both sides and
# keeps space to other fill, edge to its bounds and outline to every placed
# cell that holds the layer. The free space is cut into boxes across the
# routing direction.


def metal(name, number, direction, smallest, largest, space, to_metal):
    return {
        "name":      name,
        "drawing":   (number, 0),
        "fill":      (number, 22),
        "direction": direction,
        "smallest":  smallest,
        "largest":   largest,
        "space":     space,
        "bounds":    "metal",
        "edge":      to_metal,
        "outline":   to_metal,
        "keep":      [((number, 0),   to_metal),
                      ((number, 2),   to_metal),
                      ((number, 22),  to_metal),
                      ((number, 23),  0.0),
                      ((number, 24),  0.0),
                      (TRANS,         max(to_metal, 1.0)),
                      (NO_METAL_FILL, 0.0)],
    }


RULES = {
    "Activ": {
        "name":      "Activ",
        "drawing":   ACTIV,
        "fill":      ACTIV_FILL,
        "direction": "any",
        "smallest":  1.0,
        "largest":   4.8,
        "space":     1.0,
        "bounds":    "die",
        "edge":      1.5,
        "outline":   1.5,
        "keep":      [(ACTIV,          0.42),
                      (ACTIV_FILL,     1.0),
                      (ACTIV_NOFILL,   0.0),
                      (GATPOLY,        1.1),
                      (GATPOLY_FILL,   1.1),
                      (CONT,           1.1),
                      (NWELL,          1.0),
                      (NBULAY,         1.0),
                      (TRANS,          1.0),
                      (PWELL_BLOCK,    1.5)],
    },

    # Metal2 and Metal3 carry most of the signal routing. Their fill goes to
    # the kit's minimum spacing of 0.42 um, or a partition stays under 35%.
    "Metal1":    metal("Metal1",    8,   "horizontal", 1.0, 4.8,  0.42, 1.0),
    "Metal2":    metal("Metal2",    10,  "vertical",   1.0, 4.8,  0.42, 0.42),
    "Metal3":    metal("Metal3",    30,  "horizontal", 1.0, 4.8,  0.42, 0.42),
    "Metal4":    metal("Metal4",    50,  "vertical",   1.0, 4.8,  0.42, 1.0),
    "Metal5":    metal("Metal5",    67,  "horizontal", 1.0, 4.8,  0.42, 1.0),
    "TopMetal1": metal("TopMetal1", 126, "vertical",   5.0, 9.8,  3.0,  4.9),
    "TopMetal2": metal("TopMetal2", 134, "horizontal", 5.0, 9.8,  3.0,  4.9),
}

# Every fill edge lands on the kit's 5 nm grid.
GRID = 0.005

# Tiles in um
TILE = 100.0

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

arguments = globals()
for key in ("input", "output", "topcell"):
    if key not in arguments:
        raise RuntimeError(f"density_fill.py: give -rd {key}=...")

layer_names = arguments.get("layers", "Activ Metal1 Metal2 Metal3 Metal4 Metal5").replace(",", " ").split()
threads     = int(arguments.get("threads", 3))

for name in layer_names:
    if name not in RULES:
        raise RuntimeError(f"density_fill.py: no fill rules for layer {name}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(arguments["input"])
top = layout.cell(arguments["topcell"])
if top is None:
    raise RuntimeError(f"density_fill.py: no cell {arguments['topcell']} in {arguments['input']}")

dbu      = layout.dbu
grid     = int(round(GRID / dbu))
die      = top.bbox()
die_area = die.area() * dbu * dbu


def layer_index(number):
    return layout.layer(number[0], number[1])


def units(micron):
    return int(round(micron / dbu))


# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# Metal fill stays inside the bounding box of the cell's own metal. The
# cell's abstract obstructs only that box, so the level above routes and
# fills in the rest of the outline without seeing this fill.
metal_extent = pya.Box()
for rule in RULES.values():
    if rule["bounds"] == "metal":
        for purpose in (0, 2):
            metal_extent += top.bbox(layer_index((rule["drawing"][0], purpose)))

bounds = {
    "die":   die,
    "metal": metal_extent if not metal_extent.empty() else die,
}


# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# A cell with devices keeps the front-end fill out of its outline, and every
# other fill out of the layers that it holds itself. Via cells have no
# devices, so their shapes count by spacing alone.
holds = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() in holds:
        continue

    # A block streamed without its layout shows no outline, and the fill
    # would be drawn straight across it.
    if cell.bbox().empty():
        raise RuntimeError(f"density_fill.py: {cell.name} has no layout in {arguments['input']}")

    held = set()
    if any(not cell.bbox(layer_index(number)).empty() for number in FRONT_END):
        held = {name for name, rule in RULES.items() if not cell.bbox(layer_index(rule["drawing"])).empty()}
        held.add("Activ")
    holds[cell.cell_index()] = held

outlines = {name: pya.Region() for name in layer_names}
for instance in top.each_inst():
    for name in holds[instance.cell_index] & set(layer_names):
        outlines[name].insert(instance.bbox())

# The shapes inside those outlines are read no further where the outline
# margin covers their own keep-out distance. This saves most of the time at
# a top level, whose partitions hold every lower layer.
held_cells = {name: [index for index, held in holds.items() if name in held] for name in layer_names}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The free space is computed as the room for footprints, each a fill box
# grown by half the fill spacing. Footprints that do not overlap give boxes
# that keep their spacing, also across tile edges.


def spans(low, high, longest):
    count = -(-(high - low) // longest)
    pieces = []
    for at in range(count):
        start = low + (high - low) * at // count
        end   = low + (high - low) * (at + 1) // count
        pieces.append((start, end))
    return pieces


def on_grid(box):
    left   = -(-box.left // grid) * grid
    bottom = -(-box.bottom // grid) * grid
    right  = box.right // grid * grid
    upper  = box.top // grid * grid
    return pya.Box(left, bottom, right, upper)


class BoxReceiver(pya.TileOutputReceiver):
    def __init__(self, rule):
        self.boxes    = []
        self.half     = units(rule["space"] / 2)
        self.smallest = units(rule["smallest"])
        self.largest  = units(rule["largest"]) + 2 * self.half
        self.cut = {
            "horizontal": pya.Polygon.PO_vertical,
            "vertical":   pya.Polygon.PO_horizontal,
            "any":        pya.Polygon.PO_any,
        }[rule["direction"]]

    def put(self, ix, iy, tile, room, dbu, clip):
        for piece in room.decompose_convex_to_region(self.cut).each():
            if not piece.is_box():
                continue
            footprint = piece.bbox()
            for left, right in spans(footprint.left, footprint.right, self.largest):
                for bottom, upper in spans(footprint.bottom, footprint.top, self.largest):
                    box = on_grid(pya.Box(left, bottom, right, upper).enlarged(-self.half, -self.half))
                    if not box.empty() and min(box.width(), box.height()) >= self.smallest:
                        self.boxes.append((box.left, box.bottom, box.right, box.top))


def fill_layer(rule):
    half   = rule["space"] / 2
    border = max([distance for _, distance in rule["keep"]] + [rule["outline"]]) + rule["space"]

    tiles = pya.TilingProcessor()
    tiles.dbu          = dbu
    tiles.threads      = threads
    tiles.scale_to_dbu = False
    tiles.frame        = die.to_dtype(dbu)
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(border, border)

    # Keep-outs
    # The tiling processor reads its regions and shape iterators in place, so
    # they are held here until it is done. The layout is sorted before the
    # threads start, or each of them would sort its shapes at once.
    inner = pya.Region(bounds[rule["bounds"]]).sized(-units(rule["edge"] - half))
    layout.update()
    tiles.input("inner", inner)
    tiles.input("outlines", outlines[rule["name"]])
    tiles.var("outline_size", units(rule["outline"] - half))
    keepout = ["outlines.sized(outline_size)"]
    iterators = []
    for at, (number, distance) in enumerate(rule["keep"]):
        shapes = top.begin_shapes_rec(layer_index(number))
        if distance <= rule["outline"]:
            shapes.unselect_cells(held_cells[rule["name"]])
        iterators.append(shapes)
        tiles.input(f"keep{at}", shapes)
        tiles.var(f"size{at}", units(max(distance - half, 0.0)))
        keepout.append(f"keep{at}.sized(size{at})")

    # Free space narrower than the smallest footprint is dropped before it
    # is cut up, so that the cuts follow the wires and not their slivers.
    tiles.var("opening", units((rule["smallest"] + rule["space"]) / 2))

    boxes = BoxReceiver(rule)
    tiles.output("room", boxes)
    tiles.queue("var free = (_tile & inner) - (" + " + ".join(keepout) + ");"
                "_output(room, free.sized(-opening).sized(opening))")
    tiles.execute(f"Fill {rule['name']}")

    # Tiles finish in any order, so the boxes are sorted to keep the GDS
    # the same from run to run.
    return [pya.Box(*corners) for corners in sorted(boxes.boxes)]


print(f"density_fill: {arguments['topcell']}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"metal within {bounds['metal'].to_dtype(dbu)}, {threads} threads")
print(f"{'layer':<10} {'boxes':>8} {'fill um2':>10} {'fill %':>7}")

for name in layer_names:
    rule = RULES[name]

    boxes = fill_layer(rule)
    shapes = top.shapes(layer_index(rule["fill"]))
    for box in boxes:
        shapes.insert(box)

    fill_area = sum(box.area() for box in boxes) * dbu * dbu
    print(f"{name:<10} {len(boxes):>8} {fill_area:>10.0f} {100 * fill_area / die_area:>7.2f}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments["output"], options)
print(f"density_fill: wrote {arguments['output']}")

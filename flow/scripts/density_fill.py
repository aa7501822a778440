# ============================================================================
# density_fill.py : kit density fill for a finished GDS
# ============================================================================

import pya

# The shapes go on the kit's fill datatypes, flat in the top cell, so the
# database's own cells and wires stay as the flow streamed them.
# Run with klayout -b -r, and give input, output and topcell with -rd.
# layers (default "Activ Metal1 Metal2 Metal3 Metal4 Metal5") and threads
# (default 3) may be given too.

# ----------------------------------------------------------------------------
# Kit layers and fill rules
# ----------------------------------------------------------------------------

# GDS numbers of the shapes that the fill keeps away from
ACTIV        = (1, 0)
ACTIV_FILL   = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY      = (5, 0)
GATPOLY_FILL = (5, 22)
GATPOLY_NOFILL = (5, 23)
CONT         = (6, 0)
NSD_BLOCK    = (7, 21)
PSD          = (14, 0)
TRANS        = (26, 0)
SALBLOCK     = (28, 0)
NWELL        = (31, 0)
NBULAY       = (32, 0)
PWELL_BLOCK  = (46, 21)
NO_METAL_FILL = (160, 0)

# Every cell that holds one of these has a front end, and its outline
# counts as a keep-out.
FRONT_END = (ACTIV, GATPOLY, CONT, NWELL)


def metal(name, number, boxes, space, to_metal):
    drawing = (number, 0)
    return {
        "name":    name,
        "drawing": drawing,
        "fill":    (number, 22),
        "boxes":   boxes,
        "space":   space,
        "edge":    to_metal,
        "outline": to_metal,
        "keep":    [(drawing,         to_metal),
                    ((number, 2),     to_metal),
                    ((number, 22),    to_metal),
                    ((number, 23),    0.0),
                    ((number, 24),    0.0),
                    (TRANS,           max(to_metal, 1.0)),
                    (NO_METAL_FILL,   0.0)],
    }


# Box sizes in um, largest first. Widths stay within the kit's 1 to 5 um
# (10 um on the top metals), and the spacings meet AFil.b, GFil.c, MnFil.b
# and TMnFil.b with margin.
METAL_BOXES = [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)]

RULES = {
    "Activ": {
        "name":    "Activ",
        "drawing": ACTIV,
        "fill":    ACTIV_FILL,
        "boxes":   [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)],
        "space":   1.0,
        "edge":    1.5,
        "outline": 1.1,
        "keep":    [(ACTIV,          0.42),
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
    "GatPoly": {
        "name":    "GatPoly",
        "drawing": GATPOLY,
        "fill":    GATPOLY_FILL,
        "boxes":   [(4.8, 1.4), (2.4, 1.0)],
        "space":   1.0,
        "edge":    1.5,
        "outline": 1.1,
        "keep":    [(GATPOLY,        1.1),
                    (GATPOLY_FILL,   1.0),
                    (GATPOLY_NOFILL, 0.0),
                    (ACTIV,          1.1),
                    (ACTIV_FILL,     1.1),
                    (CONT,           1.1),
                    (PSD,            1.1),
                    (NSD_BLOCK,      1.1),
                    (SALBLOCK,       1.1),
                    (NWELL,          1.1),
                    (NBULAY,         1.1),
                    (TRANS,          1.1)],
    },
    "Metal1":    metal("Metal1",    8,   METAL_BOXES, 1.0, 1.0),
    "Metal2":    metal("Metal2",    10,  METAL_BOXES, 1.0, 1.0),
    "Metal3":    metal("Metal3",    30,  METAL_BOXES, 1.0, 1.0),
    "Metal4":    metal("Metal4",    50,  METAL_BOXES, 1.0, 1.0),
    "Metal5":    metal("Metal5",    67,  METAL_BOXES, 1.0, 1.0),
    "TopMetal1": metal("TopMetal1", 126, [(10.0, 5.0), (5.0, 5.0)], 3.0, 4.9),
    "TopMetal2": metal("TopMetal2", 134, [(5.0, 10.0), (5.0, 5.0)], 3.0, 4.9),
}

# Fill shapes must sit on the kit's 5 nm grid.
GRID = 0.005

# Tiles for the keep-out booleans
TILE = 200.0

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

arguments = globals()
for key in ("input", "output", "topcell"):
    if key not in arguments:
        raise SystemExit(f"density_fill.py: give -rd {key}=...")

layer_names = arguments.get("layers", "Activ Metal1 Metal2 Metal3 Metal4 Metal5").replace(",", " ").split()
threads     = int(arguments.get("threads", 3))

for name in layer_names:
    if name not in RULES:
        raise SystemExit(f"density_fill.py: no fill rules for layer {name}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(arguments["input"])
top = layout.cell(arguments["topcell"])
if top is None:
    raise SystemExit(f"density_fill.py: no cell {arguments['topcell']} in {arguments['input']}")

dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu


def layer_index(number):
    return layout.layer(number[0], number[1])


def units(micron):
    return int(round(micron / dbu))


# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# Each placed cell with a front end keeps every fill out of the layers that
# it holds itself, and the front-end fill out of its whole outline. Via cells
# have no front end, so their shapes are kept out by spacing alone.
holds = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() in holds:
        continue
    held = set()
    if any(not cell.bbox(layer_index(number)).empty() for number in FRONT_END):
        held = {name for name, rule in RULES.items() if not cell.bbox(layer_index(rule["drawing"])).empty()}
        held |= {"Activ", "GatPoly"}
    holds[cell.cell_index()] = held

outlines = {name: pya.Region() for name in layer_names}
for instance in top.each_inst():
    for name in holds[instance.cell_index] & set(layer_names):
        outlines[name].insert(instance.bbox())

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each box is drawn inside a footprint that is larger by half the fill
# spacing on every side. Footprints never overlap, so boxes of different
# sizes and of neighbouring tiles keep their spacing.


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value * dbu * dbu


def allowed_region(rule):
    space  = rule["space"]
    border = max([distance for _, distance in rule["keep"]] + [rule["outline"]]) + space

    tiles = pya.TilingProcessor()
    tiles.dbu          = dbu
    tiles.threads      = threads
    tiles.scale_to_dbu = False
    tiles.frame        = die.to_dtype(dbu)
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(border, border)

    inner = pya.Region(die).sized(-units(rule["edge"] - space / 2))
    tiles.input("inner", inner)
    tiles.input("outlines", outlines[rule["name"]])
    tiles.var("outline_size", units(rule["outline"] - space / 2))

    terms = ["outlines.sized(outline_size)"]
    for at, (number, distance) in enumerate(rule["keep"]):
        tiles.input(f"keep{at}", layout, top.cell_index(), pya.LayerInfo(number[0], number[1]))
        tiles.var(f"size{at}", units(max(distance - space / 2, 0.0)))
        terms.append(f"keep{at}.sized(size{at})")

    tiles.input("drawn", layout, top.cell_index(), pya.LayerInfo(*rule["drawing"]))
    tiles.input("filled", layout, top.cell_index(), pya.LayerInfo(*rule["fill"]))

    allowed = pya.Region()
    drawn   = AreaSum()
    tiles.output("allowed", allowed)
    tiles.output("drawn_area", drawn)
    tiles.queue("var keepout = " + " + ".join(terms) + ";"
                "_output(allowed, (_tile & inner) - keepout);"
                "_output(drawn_area, (_tile & (drawn + filled).merged).area)")
    tiles.execute(f"Fill keep-out of {rule['name']}")

    allowed.merge()
    return allowed, drawn.total


def fill_boxes(rule, allowed):
    # The fill runs in a scratch layout on the 5 nm grid, so each box that
    # fill_region places lands on the grid, whatever origin it picks.
    scratch = pya.Layout()
    scratch.dbu = GRID
    target = scratch.create_cell("fill")
    shapes = scratch.layer(*rule["fill"])
    coarse = int(round(GRID / dbu))

    # Shrinking by one grid step before rounding keeps the region inside
    # the allowed area.
    remaining = allowed.sized(-coarse).transformed(pya.ICplxTrans(1.0 / coarse))

    half = int(round(rule["space"] / 2 / GRID))
    for width, height in rule["boxes"]:
        box_width  = int(round(width / GRID))
        box_height = int(round(height / GRID))
        pattern = scratch.create_cell(f"box_{width}x{height}")
        pattern.shapes(shapes).insert(pya.Box(half, half, half + box_width, half + box_height))
        footprint = pya.Box(0, 0, box_width + 2 * half, box_height + 2 * half)

        # Polygons that take no box at all come back apart from the rest.
        left     = pya.Region()
        unfilled = pya.Region()
        target.fill_region(remaining, pattern.cell_index(), footprint, None, left, pya.Vector(0, 0), unfilled)
        remaining = left + unfilled

    target.flatten(True)
    placed = pya.Region(target.shapes(shapes))
    return placed.transformed(pya.ICplxTrans(float(coarse)))


print(f"density_fill: {arguments['topcell']}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{threads} threads")
print(f"{'layer':<10} {'boxes':>8} {'fill um2':>12} {'before %':>9} {'after %':>8}")

timer = pya.Timer()
timer.start()
for name in layer_names:
    rule = RULES[name]

    allowed, drawn_area = allowed_region(rule)
    placed = fill_boxes(rule, allowed)
    top.shapes(layer_index(rule["fill"])).insert(placed)

    fill_area = placed.area() * dbu * dbu
    print(f"{name:<10} {placed.count():>8} {fill_area:>12.0f} {100 * drawn_area / die_area:>9.2f} "
          f"{100 * (drawn_area + fill_area) / die_area:>8.2f}")
timer.stop()

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

layout.write(arguments["output"])
print(f"density_fill: wrote {arguments['output']} in {timer.sys + timer.user:.0f} s of processor time")

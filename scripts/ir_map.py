# ============================================================================
# ir_map.py : static drop maps of the top from sign-off
# ============================================================================

import argparse
import csv
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--top-ir", required=True)
parser.add_argument("--part-ir", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--block-lef", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--top-share-pct", type=float, default=1.0)
parser.add_argument("--pixel-um", type=float, default=10.0)
parser.add_argument("--zoom", type=int, default=2)
arguments = parser.parse_args()


def fail(message):
    print(f"ir_map: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def drops(folder, net):
    """Node drops in volts from sign-off's voltage file: (x, y, drop, instance)."""
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    nodes = []
    with open(path) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = arguments.supply - volts if net == "VDD" else volts
            nodes.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def layout(def_file, block_lef):
    """Die size and partition outlines in um."""
    for path in (def_file, block_lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    with open(block_lef) as file:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read())
    if not size:
        fail(f"{block_lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    with open(def_file) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    outlines = []
    for x, y, orient in re.findall(r"- \S+ rar_part \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        outlines.append((int(x) / units, int(y) / units, int(x) / units + dx, int(y) / units + dy))
    if not outlines:
        fail(f"{def_file} places no rar_part")
    return die, outlines


with open(arguments.config, "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]
die, outlines = layout(arguments.def_file, arguments.block_lef)
os.makedirs(arguments.out, exist_ok=True)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# 5 x 7 glyphs of the caption, one string of five bits for each row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000", "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110", "M": "10001 11011 10101 10101 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "V": "10001 10001 10001 10001 10001 01010 00100",
    "X": "10001 10001 01010 00100 01010 10001 10001", "F": "11111 10000 10000 11110 10000 10000 10000",
}


def caption(image, text, row, column):
    for character in text.upper():
        for y, bits in enumerate(GLYPHS[character].split()):
            for x, bit in enumerate(bits):
                if bit == "1":
                    image[row + y, column + x] = (255, 255, 255)
        column += 6


def colour(values):
    """Blue at no drop through cyan, green and yellow to red at 1."""
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    colours = numpy.array([(30, 40, 160), (0, 170, 230), (40, 190, 60), (240, 220, 0), (220, 20, 20)])
    values = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(values, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

# Static drop is proportional to current, so every drop of the workload's run
# is scaled by the same factor. The colour scale ends at the top's share of
# the limit at that power.
pixel = arguments.pixel_um
columns = int(numpy.ceil((die[2] - die[0]) / pixel))
rows = int(numpy.ceil((die[3] - die[1]) / pixel))
full_scale = arguments.top_share_pct / 100 * arguments.supply * arguments.scale
limit = arguments.limit_pct / 100 * arguments.supply
lines = []
for net in ("VDD", "VSS"):
    top_nodes = drops(arguments.top_ir, net)
    part_nodes = drops(arguments.part_ir, net)
    worst = max(top_nodes, key=lambda node: node[2])
    top_drop = worst[2] * arguments.scale
    part_drop = max(node[2] for node in part_nodes) * arguments.scale
    total = top_drop + part_drop

    # Worst drop of the nodes in each pixel; gaps between rows are closed
    # from neighbours, and pixels without nodes stay grey.
    grid = numpy.full((rows, columns), numpy.nan)
    for x, y, drop, _ in top_nodes:
        column = min(int((x - die[0]) / pixel), columns - 1)
        row = min(int((y - die[1]) / pixel), rows - 1)
        if numpy.isnan(grid[row, column]) or grid[row, column] < drop:
            grid[row, column] = drop
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        near = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                            for dy, dx in ((0, 1), (0, -1), (1, 0), (-1, 0))])
        empty = numpy.isnan(grid) & ~numpy.all(numpy.isnan(near), axis=0)
        grid[empty] = numpy.nanmax(near[:, empty], axis=0)

    image = numpy.full((rows, columns, 3), 200.0)
    for x1, y1, x2, y2 in outlines:
        image[int(y1 / pixel):int(y2 / pixel), int(x1 / pixel):int(x2 / pixel)] = (70, 70, 70)
    known = ~numpy.isnan(grid)
    image[known] = colour(grid[known] * arguments.scale / full_scale)
    for x1, y1, x2, y2 in outlines:
        c1, c2, r1, r2 = int(x1 / pixel), int(x2 / pixel) - 1, int(y1 / pixel), int(y2 / pixel) - 1
        image[r1:r2 + 1, [c1, c2]] = (255, 255, 255)
        image[[r1, r2], c1:c2 + 1] = (255, 255, 255)

    # Taps black, worst node in a black ring with a white centre
    for _, x, y in sources[net]:
        column, row = int(x / pixel), int(y / pixel)
        image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = (0, 0, 0)
    column, row = int((worst[0] - die[0]) / pixel), int((worst[1] - die[1]) / pixel)
    for dy in range(-6, 7):
        for dx in range(-6, 7):
            if 4 <= (dx * dx + dy * dy) ** 0.5 <= 6 and 0 <= row + dy < rows and 0 <= column + dx < columns:
                image[row + dy, column + dx] = (0, 0, 0)
    image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)

    # North up, enlarged, with a caption band
    image = numpy.flipud(image).repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
    band = numpy.zeros((22, image.shape[1], 3))
    caption(band, f"{net} X{arguments.scale:g} TOP {top_drop * 1000:.2f} MV + PART {part_drop * 1000:.2f} MV", 2, 3)
    caption(band, f"= {total * 1000:.2f} MV {100 * total / arguments.supply:.2f}% OF {arguments.limit_pct:g}%", 12, 3)
    legend = numpy.zeros((12, image.shape[1], 3))
    legend[2:9, 3:203] = colour(numpy.linspace(0.0, 1.0, 200))[numpy.newaxis, :, :]
    caption(legend, f"0 TO {full_scale * 1000:.0f} MV", 2, 209)
    write_png(os.path.join(arguments.out, f"rar_top_{net}.png"), numpy.vstack([band, image, legend]))

    lines.append(f"{net}: top {top_drop * 1000:.2f} mV ({100 * top_drop / arguments.supply:.2f}%) at {worst[3]} "
                 f"({worst[0]:.2f}, {worst[1]:.2f}), partition {part_drop * 1000:.2f} mV "
                 f"({100 * part_drop / arguments.supply:.2f}%), together {total * 1000:.2f} mV "
                 f"({100 * total / arguments.supply:.2f}%) against {limit * 1000:.1f} mV ({arguments.limit_pct:g}%), "
                 f"at {arguments.scale:g} times the workload's power")

with open(os.path.join(arguments.out, "ir_map.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))

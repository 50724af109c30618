# ============================================================
# routed_image.py
# Routed floorplan picture from the database dump
# ============================================================

import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

if len(sys.argv) != 4:
    sys.exit("usage: routed_image.py BOXES PNG WIDTH")
boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ------------------------------------------------------------
# Dump
# ------------------------------------------------------------

fields = {"units": 2, "die": 5, "core": 5, "macro": 7, "cell": 6, "wire": 6}
units = None
die = None
core = None
macros = []
cells = []
cell_names = []
wires = {}

try:
    handle = open(boxes_file)
except OSError as error:
    sys.exit(f"routed_image.py: {error}")

with handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or fields.get(words[0]) != len(words):
            sys.exit(f"{boxes_file}:{number}: unparsed line: {line.rstrip()}")
        kind = words[0]
        try:
            if kind == "units":
                units = int(words[1])
                continue
            box = [int(word) for word in words[1:5]]
        except ValueError:
            sys.exit(f"{boxes_file}:{number}: unparsed line: {line.rstrip()}")
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "macro":
            macros.append((box, words[6].replace("\\", "")))
        elif kind == "cell":
            cells.append(box)
            cell_names.append(words[5].replace("\\", ""))
        elif kind == "wire":
            wires.setdefault(words[5], []).append(box)

if units is None or die is None or core is None:
    sys.exit(f"{boxes_file}: no units, die or core line")
if not macros:
    sys.exit(f"{boxes_file}: no macros found")
if not cells:
    sys.exit(f"{boxes_file}: no placed standard cells found")

# ------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------

# Each cell takes the colour of the first group whose prefix starts its
# instance name. Cells that repair and the clock tree add at the top level
# fall under other.
groups = [
    ("lane 0",                  (230, 25, 75),   ["u_coef_path/u_requant/g_lane[0].u_lane/"]),
    ("lane 1",                  (245, 130, 48),  ["u_coef_path/u_requant/g_lane[1].u_lane/"]),
    ("lane 2",                  (145, 30, 180),  ["u_coef_path/u_requant/g_lane[2].u_lane/"]),
    ("lane 3",                  (240, 50, 230),  ["u_coef_path/u_requant/g_lane[3].u_lane/"]),
    ("coefficient writer",      (0, 130, 200),   ["u_coef_path/u_writer/"]),
    ("queue, beat former",      (60, 180, 75),   ["u_coef_path/u_queue/", "u_coef_path/u_beat_former/"]),
    ("reader, output",          (128, 128, 0),   ["u_coef_path/u_reader/", "u_coef_path/u_output/"]),
    ("weight fetch, TB map",    (70, 220, 220),  ["u_coef_path/u_weight_fetch/", "u_coef_path/u_tb_map/"]),
    ("chroma mapper, group QP", (170, 110, 40),  ["u_coef_path/u_chroma_mapper/", "u_coef_path/u_group_params/"]),
    ("QP path",                 (0, 0, 128),     ["u_qp_path/"]),
    ("configuration",           (240, 200, 0),   ["u_config/"]),
    ("AXI4-Lite slave",         (0, 128, 128),   ["u_axi_slave/"]),
    ("other",                   (150, 150, 150), [""]),
]


def group_of(name):
    for index, (label, colour, prefixes) in enumerate(groups):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index


cell_groups = np.array([group_of(name) for name in cell_names])
cells = np.array(cells, dtype=float) / units

# ------------------------------------------------------------
# Canvas
# ------------------------------------------------------------

margin = 12
die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
scale = (width - 2 * margin) / (die_x1 - die_x0)
die_width = int(round((die_x1 - die_x0) * scale))
die_height = int(round((die_y1 - die_y0) * scale))

legend_columns = 3
legend_rows = -(-len(groups) // legend_columns)
legend_pitch = 20
legend_height = 14 + legend_rows * legend_pitch + 26
height = 2 * margin + die_height + legend_height

image = np.full((height, width, 3), 255.0)


def column(x):
    return margin + (x - die_x0) * scale


def row(y):
    return margin + (die_y1 - y) * scale


def blend(left, top, alpha, colour):
    rows, columns = alpha.shape
    left, top = int(left), int(top)
    patch = image[top:top + rows, left:left + columns]
    alpha = alpha[:patch.shape[0], :patch.shape[1], None]
    patch[:] = patch * (1.0 - alpha) + np.array(colour, dtype=float) * alpha


def fill(x0, y0, x1, y1, colour):
    image[int(y0):int(y1), int(x0):int(x1)] = colour


def frame(x0, y0, x1, y1, colour, thickness):
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    fill(x0, y0, x1, y0 + thickness, colour)
    fill(x0, y1 - thickness, x1, y1, colour)
    fill(x0, y0, x0 + thickness, y1, colour)
    fill(x1 - thickness, y0, x1, y1, colour)


# ------------------------------------------------------------
# Text
# ------------------------------------------------------------

# Glyphs come from the KLayout font as polygons and are rasterized with
# their covered area, which gives smooth edges at small sizes.
font = db.TextGenerator.default_generator()


def text_mask(text, size, rotate=False):
    region = font.text(text, 0.001, 1.0)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    pixel = font.dheight() * 1000.0 / size
    columns = int(np.ceil(box.width() / pixel)) + 2
    rows = int(np.ceil(box.height() / pixel)) + 2
    origin = db.Point(box.left - pixel, box.bottom - pixel)
    area = np.array(region.rasterize(origin, db.Vector(pixel, pixel), columns, rows))
    return np.clip(area / (pixel * pixel), 0.0, 1.0)[::-1]


def write(text, x, y, size, colour=(0, 0, 0), anchor="left", rotate=False):
    mask = text_mask(text, size, rotate)
    rows, columns = mask.shape
    if anchor == "centre":
        x, y = x - columns / 2, y - rows / 2
    else:
        y = y - rows / 2
    blend(round(x), round(y), mask, colour)


# ------------------------------------------------------------
# Cell density by unit
# ------------------------------------------------------------

# Every bin takes the colour of the unit with most cell area in it, drawn
# paler where the cells are sparse.
bin_size = 2.0
bins_x = int(np.ceil((die_x1 - die_x0) / bin_size))
bins_y = int(np.ceil((die_y1 - die_y0) / bin_size))
centre_x = (cells[:, 0] + cells[:, 2]) / 2
centre_y = (cells[:, 1] + cells[:, 3]) / 2
bin_x = np.clip(((centre_x - die_x0) / bin_size).astype(int), 0, bins_x - 1)
bin_y = np.clip(((centre_y - die_y0) / bin_size).astype(int), 0, bins_y - 1)
area = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
unit_area = np.zeros((len(groups), bins_y, bins_x))
np.add.at(unit_area, (cell_groups, bin_y, bin_x), area)

density = np.clip(unit_area.sum(axis=0) / (bin_size * bin_size), 0.0, 1.0)
palette = np.array([colour for label, colour, prefixes in groups], dtype=float)
bin_colour = palette[unit_area.argmax(axis=0)]
strength = (0.25 + 0.75 * density)[:, :, None] * (density > 0)[:, :, None]
bin_colour = 255.0 * (1.0 - strength) + bin_colour * strength

pixel_x = die_x0 + (np.arange(die_width) + 0.5) / scale
pixel_y = die_y1 - (np.arange(die_height) + 0.5) / scale
index_x = np.clip(((pixel_x - die_x0) / bin_size).astype(int), 0, bins_x - 1)
index_y = np.clip(((pixel_y - die_y0) / bin_size).astype(int), 0, bins_y - 1)
image[margin:margin + die_height, margin:margin + die_width] = bin_colour[index_y][:, index_x]

# ------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------

# The wires of M2 to M7 are summed into a count of tracks per pixel and
# laid over the cells as a pale grey, so dense routing shows as a haze
# without hiding the units.
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
tracks = np.zeros((die_height + 1, die_width + 2))
wire_count = 0
for layer in signal_layers:
    if layer not in wires:
        continue
    boxes = np.array(wires[layer], dtype=float) / units
    wire_count += len(boxes)
    x0 = np.clip(np.round(column(boxes[:, 0])) - margin, 0, die_width).astype(int)
    x1 = np.clip(np.round(column(boxes[:, 2])) - margin, 0, die_width).astype(int)
    y0 = np.clip(np.round(row(boxes[:, 3])) - margin, 0, die_height).astype(int)
    y1 = np.clip(np.round(row(boxes[:, 1])) - margin, 0, die_height).astype(int)
    centre_row = np.clip(((y0 + y1) // 2), 0, die_height - 1)
    centre_column = np.clip(((x0 + x1) // 2), 0, die_width - 1)
    horizontal = (boxes[:, 2] - boxes[:, 0]) >= (boxes[:, 3] - boxes[:, 1])

    along_rows = np.zeros((die_height + 1, die_width + 2))
    np.add.at(along_rows, (centre_row[horizontal], x0[horizontal]), 1.0)
    np.add.at(along_rows, (centre_row[horizontal], np.maximum(x1, x0 + 1)[horizontal]), -1.0)
    along_columns = np.zeros((die_height + 2, die_width + 2))
    vertical = ~horizontal
    np.add.at(along_columns, (y0[vertical], centre_column[vertical]), 1.0)
    np.add.at(along_columns, (np.maximum(y1, y0 + 1)[vertical], centre_column[vertical]), -1.0)
    tracks += np.cumsum(along_rows, axis=1) + np.cumsum(along_columns, axis=0)[:die_height + 1]

haze = np.clip(tracks[:die_height, :die_width] * 0.02, 0.0, 0.3)
blend(margin, margin, haze, (60, 60, 70))
frame(column(core[0] / units), row(core[3] / units), column(core[2] / units) + 1, row(core[1] / units) + 1,
      (190, 190, 190), 1)

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# The label is the name of the SRAM wrapper, so u_coef_path/g_bank[2].u_coef
# reads coef 2 and u_qp_path/u_qpmap1 reads qpmap 1.
label_size = 13
for box, name in macros:
    x0, y0, x1, y1 = column(box[0] / units), row(box[3] / units), column(box[2] / units), row(box[1] / units)
    fill(x0, y0, x1, y1, (236, 236, 236))
    frame(x0, y0, x1, y1, (40, 40, 40), 2)

    wrapper = name.split("/")[-2] if "/" in name else name
    index = re.search(r"\[(\d+)\]", wrapper)
    words, digits = re.fullmatch(r"(?:u_)?(.*?)(\d*)", wrapper.split(".")[-1]).groups()
    label = " ".join(part for part in (words.replace("_", " "), digits or (index and index.group(1))) if part)

    rotate = y1 - y0 > x1 - x0
    write(label, (x0 + x1) / 2, (y0 + y1) / 2, label_size, (20, 20, 20), "centre", rotate)

frame(margin, margin, margin + die_width, margin + die_height, (0, 0, 0), 1)

# ------------------------------------------------------------
# Legend
# ------------------------------------------------------------

legend_top = margin + die_height + 14
legend_width = (width - 2 * margin) // legend_columns
for index, (label, colour, prefixes) in enumerate(groups):
    x = margin + (index % legend_columns) * legend_width
    y = legend_top + (index // legend_columns) * legend_pitch
    fill(x, y, x + 14, y + 14, colour)
    write(label, x + 20, y + 7, 11)

note_y = legend_top + legend_rows * legend_pitch + 8
note = f"Die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um.  Paler colour: lower cell density in {bin_size:g} um bins."
if wire_count:
    note += "  Grey haze: signal wires M2-M7."
write(note, margin, note_y, 11, (60, 60, 60))

# ------------------------------------------------------------
# PNG
# ------------------------------------------------------------

pixels = np.clip(np.round(image), 0, 255).astype(np.uint8)
raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(height))


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

print(f"{png_file}: {width} x {height} pixels, {len(macros)} macros, {len(cells)} cells, {wire_count} wire segments")

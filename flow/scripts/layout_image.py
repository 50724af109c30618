# ============================================================
# layout_image.py
# Placement picture coloured by unit, as a PNG
# ============================================================

import struct
import sys
import zlib

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# unit colours
colours = {
    "macro":           (90, 90, 90),
    "u_requant":       (214, 96, 77),
    "u_writer":        (67, 147, 195),
    "u_reader":        (33, 102, 172),
    "u_weight_fetch":  (146, 197, 222),
    "u_queue":         (116, 173, 209),
    "u_beat_former":   (69, 117, 180),
    "u_chroma_mapper": (171, 217, 233),
    "u_tb_map":        (49, 54, 149),
    "u_group_params":  (49, 54, 149),
    "u_output":        (244, 165, 130),
    "u_qp_path":       (102, 189, 99),
    "u_config":        (253, 174, 97),
    "u_axi_slave":     (254, 224, 139),
}
other = (200, 200, 200)

with open(boxes_file) as handle:
    die = handle.readline().split()
    die_x, die_y = float(die[1]), float(die[2])
    records = [line.split() for line in handle]

scale = width / die_x
height = int(die_y * scale + 0.5)
pixels = bytearray(b"\xff" * (width * height * 3))

# macros first, cells on top
records.sort(key=lambda record: record[0] != "macro")
for kind, x0, y0, x1, y1 in records:
    colour = colours.get(kind, other)
    left = max(0, int(float(x0) * scale))
    right = min(width, max(left + 1, int(float(x1) * scale + 0.5)))
    top = max(0, height - int(float(y1) * scale + 0.5))
    bottom = min(height, max(top + 1, height - int(float(y0) * scale)))
    for row in range(top, bottom):
        start = (row * width + left) * 3
        pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

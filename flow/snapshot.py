# Picture of a placed design: cells coloured by unit, macros in grey

import os
import struct
import zlib

# Colour each unit
colours = {
    "u_walker": (214, 39, 40),
    "u_cache": (255, 127, 14),
    "u_parser": (44, 160, 44),
    "u_waypoints": (152, 223, 138),
    "u_trace_in": (31, 119, 180),
    "u_deformatter": (31, 119, 180),
    "u_byte_queue": (174, 199, 232),
    "u_refill_engine": (148, 103, 189),
    "u_record_builder": (140, 86, 75),
    "u_record_fifo": (196, 156, 148),
    "u_register_port": (227, 119, 194),
    "u_clock_switch": (23, 190, 207),
    "macro": (190, 190, 190),
}
other = (110, 110, 110)

# Read the boxes
outline = []
boxes = []
with open(os.environ["SNAPSHOT_BOXES"]) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "outline":
            values = [float(value) for value in fields[1:]]
            outline = list(zip(values[0::2], values[1::2]))
        else:
            boxes.append((fields[0], *[float(value) for value in fields[1:]]))

# Scale the die to the picture, with a margin
width = 1200
right = max(x for x, _ in outline)
top = max(y for _, y in outline)
scale = (width - 20) / right
height = int(top * scale) + 20
pixels = [[(255, 255, 255)] * width for _ in range(height)]

def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale) + 10), min(height, int(y1 * scale) + 11)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale) + 10), min(width, int(x1 * scale) + 11)):
            line[column] = colour

# Draw macros first, then the cells over them
for unit, x0, y0, x1, y1 in sorted(boxes, key=lambda box: box[0] != "macro"):
    fill(x0, y0, x1, y1, colours.get(unit, other))

# Draw the outline
for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
    fill(min(x0, x1) - 0.6 / scale, min(y0, y1) - 0.6 / scale,
         max(x0, x1) + 0.6 / scale, max(y0, y1) + 0.6 / scale, (0, 0, 0))

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
with open(os.environ["SNAPSHOT_PNG"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("wrote " + os.environ["SNAPSHOT_PNG"])

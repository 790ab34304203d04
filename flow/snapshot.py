# Picture of a design: cells coloured by unit, macros in grey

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
wire_colour = (232, 232, 232)
stripe_colour = (200, 150, 40)
pin_colour = (0, 0, 0)

# Read the boxes
outline = []
boxes = []
pins = []
wires = []
stripes = []
lists = {"pin": pins, "wire": wires, "stripe": stripes}
with open(os.environ["SNAPSHOT_BOXES"]) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "outline":
            values = [float(value) for value in fields[1:]]
            outline = list(zip(values[0::2], values[1::2]))
        elif fields[0] in lists:
            lists[fields[0]].append([float(value) for value in fields[1:]])
        else:
            boxes.append((fields[0], *[float(value) for value in fields[1:]]))
if not outline or not boxes:
    raise SystemExit("no outline or no cells in " + os.environ["SNAPSHOT_BOXES"])

# Scale the die to the picture, with a margin
width = 1200
right = max(x for x, _ in outline)
top = max(y for _, y in outline)
scale = (width - 20) / right
height = int(top * scale) + 20
pixels = [[(255, 255, 255)] * width for _ in range(height)]

def span(low, high, limit):
    return range(max(0, int(low * scale) + 10), min(limit, int(high * scale) + 11))

def fill(x0, y0, x1, y1, colour):
    columns = span(x0, x1, width)
    for row in span(y0, y1, height):
        line = pixels[height - 1 - row]
        line[columns.start:columns.stop] = [colour] * len(columns)

def blend(x0, y0, x1, y1, colour, share):
    for row in span(y0, y1, height):
        line = pixels[height - 1 - row]
        for column in span(x0, x1, width):
            line[column] = tuple(int(old + share * (new - old)) for old, new in zip(line[column], colour))

# Draw the signal wires faintly, under everything else
for x0, y0, x1, y1 in wires:
    fill(x0, y0, x1, y1, wire_colour)

# Draw macros first, then the cells over them
for unit, x0, y0, x1, y1 in sorted(boxes, key=lambda box: box[0] != "macro"):
    fill(x0, y0, x1, y1, colours.get(unit, other))

# Draw the supply stripes as a tint over the cells
for x0, y0, x1, y1 in stripes:
    blend(x0, y0, x1, y1, stripe_colour, 0.35)

# Draw the outline
for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
    fill(min(x0, x1) - 0.6 / scale, min(y0, y1) - 0.6 / scale,
         max(x0, x1) + 0.6 / scale, max(y0, y1) + 0.6 / scale, (0, 0, 0))

# Draw each pin as a mark of 5 pixels, wider than the outline
for x0, y0, x1, y1 in pins:
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    fill(x - 2 / scale, y - 2 / scale, x + 2 / scale, y + 2 / scale, pin_colour)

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
print(f"wrote {os.environ['SNAPSHOT_PNG']}: {len(boxes)} cells and macros, {len(pins)} pins, "
      f"{len(wires)} wire segments, {len(stripes)} stripes")

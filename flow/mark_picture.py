import math
import struct
import sys
import zlib

# Rings drawn into a PNG from OpenROAD's save_image at the places that flow/picture.tcl lists
# (PICTURE_MARKS): one ring for each new cell, over a picture that covers the die exactly.
def read_png(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n", "not a PNG"
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, color = struct.unpack(">IIBB", chunks[0][1][:10])
    assert depth == 8 and color == 6, "expected 8-bit RGBA"
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - 4] if index >= 4 else 0
            up = previous[index]
            corner = previous[index - 4] if index >= 4 else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                nearest = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))[2]
                line[index] = (line[index] + nearest) & 255
        rows.append(line)
        previous = line
    return width, height, rows

def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

picture, marks, output = sys.argv[1:4]
width, height, rows = read_png(picture)
die = None
points = []
for line in open(marks):
    fields = line.split()
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "mark":
        points.append((float(fields[1]), float(fields[2])))
x0, y0, x1, y1 = die
scale = min(width / (x1 - x0), height / (y1 - y0))
# A white ring with a black edge on either side shows on every layer's colour.
for x, y in points:
    column = (x - x0) * scale
    row = height - 1 - (y - y0) * scale
    for radius, colour in ((4.0, (0, 0, 0)), (5.0, (255, 255, 255)), (6.0, (255, 255, 255)), (7.0, (0, 0, 0))):
        for step in range(96):
            angle = step * 2 * math.pi / 96
            pixel_x = int(round(column + radius * math.cos(angle)))
            pixel_y = int(round(row + radius * math.sin(angle)))
            if 0 <= pixel_x < width and 0 <= pixel_y < height:
                rows[pixel_y][pixel_x * 4:pixel_x * 4 + 4] = bytes(colour + (255,))
write_png(output, width, height, rows)
print(f"{len(points)} cells ringed in {output}")

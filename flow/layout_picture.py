import struct
import sys
import zlib

import numpy as np

boxes, picture = sys.argv[1], sys.argv[2]
width = 600
records = [line.split() for line in open(boxes)]
die = [int(value) for value in records[0][1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
density = np.zeros((height, width))
image = np.full((height, width, 3), 255, dtype=np.uint8)


def span(box):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y0 = int((die[3] - box[3]) * scale)
    y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
    return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))


# cell density as grey, macros blue, keep-out red outline, pins black
for kind, *values in records[1:]:
    box = [int(value) for value in values]
    if kind == "cell":
        area = (box[2] - box[0]) * (box[3] - box[1]) * scale * scale
        rows, columns = span(box)
        density[rows, columns] += area / max(1, (rows.stop - rows.start) * (columns.stop - columns.start))

grey = (255 - np.clip(density, 0, 1) * 170).astype(np.uint8)
image[:, :, 0] = grey
image[:, :, 1] = grey
image[:, :, 2] = grey

for kind, *values in records[1:]:
    box = [int(value) for value in values]
    rows, columns = span(box)
    if kind == "macro":
        image[rows, columns] = (90, 120, 200)
    elif kind == "keepout":
        image[rows, columns] = (240, 200, 200)
    elif kind == "pin":
        image[rows, columns] = (0, 0, 0)

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for name, data in chunks:
        handle.write(struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xffffffff))

#!/usr/bin/env python3
"""Render the placed-cell rectangles of a nextpnr --placed-svg file into a small PNG."""
import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("svg")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

text = open(args.svg).read()
view = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
if not view:
    sys.exit("placement_png: no viewBox in the SVG")
scale = args.width / float(view.group(1))
height = int(float(view.group(2)) * scale) + 1
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

rect = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="#([0-9A-Fa-f]{3,6})" fill="([^"]+)"')
outlines = 0
cells = 0
for match in rect.finditer(text):
    x, y, w, h = (float(v) * scale for v in match.group(1, 2, 3, 4))
    fill = match.group(6)
    x0, y0 = int(x), int(y)
    x1, y1 = max(x0 + 1, int(x + w)), max(y0 + 1, int(y + h))
    if fill == "none":
        outlines += 1
        image[y0:y1, x0:x1] = numpy.minimum(image[y0:y1, x0:x1], 225)
    elif fill.startswith("#") and len(fill) == 7:
        cells += 1
        colour = [int(fill[i:i + 2], 16) for i in (1, 3, 5)]
        image[y0:y1, x0:x1] = numpy.minimum(image[y0:y1, x0:x1], numpy.array(colour) // 2)
if cells == 0:
    sys.exit("placement_png: no placed cells found")

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
open(args.png, "wb").write(png)
print(f"placement_png: {cells} placed cells, {outlines} sites, {args.width}x{height}")

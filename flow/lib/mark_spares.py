#!/usr/bin/env python3
"""Marks each group of spare cells on the layout picture with a box, since the picture's renderer
cannot highlight cells without a window.

usage: mark_spares.py PICTURE.png LAYOUT.def PREFIX RESOLUTION_UM"""
import re
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark_spares.py: {path} is not a PNG")
    at, chunks, header = 8, [], None
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        at += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"mark_spares.py: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=row * (stride + 1) + 1).astype(np.int32)
        if kind == 0:
            out = line
        elif kind == 2:
            out = (line + previous) & 255
        else:
            out = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    value = left if pa <= pb and pa <= pc else up if pb <= pc else corner
                out[x] = (line[x] + value) & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    picture, layout, prefix, resolution = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = open(layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    groups = {}
    for name, x, y in re.findall(r"^\s*- (%s_\d+_\d+)_\w+ \S+ .*?\( (-?\d+) (-?\d+) \)" % re.escape(prefix), text, re.M):
        groups.setdefault(name, []).append((int(x) / units, int(y) / units))
    if not groups:
        raise SystemExit(f"mark_spares.py: no cell named {prefix}_* in {layout}")
    image = read_png(picture)
    height, width = image.shape[:2]
    margin_x = (width - (x1 - x0) / resolution) / 2
    margin_y = (height - (y1 - y0) / resolution) / 2
    colour = np.array([255, 0, 255, 255][:image.shape[2]], dtype=np.uint8)
    for places in groups.values():
        xs, ys = [p[0] for p in places], [p[1] for p in places]
        left = int(margin_x + (min(xs) - x0) / resolution) - 3
        right = int(margin_x + (max(xs) + 1.4 - x0) / resolution) + 3
        top = int(height - margin_y - (max(ys) + 0.27 - y0) / resolution) - 3
        bottom = int(height - margin_y - (min(ys) - y0) / resolution) + 3
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        for thick in range(2):
            image[top + thick, left:right + 1] = colour
            image[bottom - thick, left:right + 1] = colour
            image[top:bottom + 1, left + thick] = colour
            image[top:bottom + 1, right - thick] = colour
    write_png(picture, image)
    print(f"mark_spares.py: {len(groups)} groups marked on {picture}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Shrink a layout picture for the repository: scale to a width and store it as an 8-bit palette PNG.

Usage: shrink_png.py IN.png OUT.png [WIDTH]
Reads an 8-bit RGB or RGBA PNG (as OpenROAD's save_image writes it), scales it by nearest neighbour to WIDTH
pixels across (default 600), quantizes each channel to the 256 most frequent colours (others to the nearest of
them), and writes a palette PNG. Standard library only. Exits non-zero on a PNG it cannot read.
"""
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is not a PNG")
    pos, idat, head = 8, b"", None
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            head = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    if head is None:
        sys.exit(f"shrink_png: {path} has no header")
    width, height, depth, colour, _, _, interlace = head
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"shrink_png: {path}: only 8-bit RGB or RGBA without interlace is read")
    step = 4 if colour == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * step
    rows, prev, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[pos], bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            a = line[i - step] if i >= step else 0
            b = prev[i]
            c = prev[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + a) & 255
            elif kind == 2:
                line[i] = (line[i] + b) & 255
            elif kind == 3:
                line[i] = (line[i] + (a + b) // 2) & 255
            elif kind == 4:
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                line[i] = (line[i] + (a if pa <= pb and pa <= pc else b if pb <= pc else c)) & 255
            elif kind != 0:
                sys.exit(f"shrink_png: {path}: unknown filter {kind}")
        rows.append([tuple(line[x * step:x * step + 3]) for x in range(width)])
        prev = line
    return width, height, rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    width, height, rows = read_png(sys.argv[1])
    new_width = int(sys.argv[3]) if len(sys.argv) == 4 else 600
    new_height = max(1, round(height * new_width / width))
    scaled = [[rows[y * height // new_height][x * width // new_width] for x in range(new_width)]
              for y in range(new_height)]
    count = {}
    for row in scaled:
        for pixel in row:
            count[pixel] = count.get(pixel, 0) + 1
    palette = sorted(count, key=lambda p: -count[p])[:256]
    index = {p: i for i, p in enumerate(palette)}

    def nearest(p):
        if p not in index:
            index[p] = min(range(len(palette)),
                           key=lambda i: sum((p[k] - palette[i][k]) ** 2 for k in range(3)))
        return index[p]

    raw = b"".join(b"\x00" + bytes(nearest(p) for p in row) for row in scaled)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    out = b"\x89PNG\r\n\x1a\n"
    out += chunk(b"IHDR", struct.pack(">IIBBBBB", new_width, new_height, 8, 3, 0, 0, 0))
    out += chunk(b"PLTE", b"".join(bytes(p) for p in palette))
    out += chunk(b"IDAT", zlib.compress(raw, 9))
    out += chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(out)
    print(f"{sys.argv[2]}: {new_width} x {new_height}, {len(palette)} colours of {len(count)}")


if __name__ == "__main__":
    main()

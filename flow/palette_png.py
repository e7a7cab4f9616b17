#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from pathlib import Path

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunks(data):
    position = len(SIGNATURE)
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    return (left, up, corner)[distances.index(min(distances))]


def read_rgb(path):
    data = Path(path).read_bytes()
    if not data.startswith(SIGNATURE):
        sys.exit(f"palette_png.py: {path} is no PNG")
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"palette_png.py: {path} is not 8-bit RGB or RGBA without interlace")

    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = row[x - channels] if x >= channels else 0
            corner = previous[x - channels] if x >= channels else 0
            up = previous[x]
            if kind == 1:
                row[x] = (row[x] + left) & 0xFF
            elif kind == 2:
                row[x] = (row[x] + up) & 0xFF
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 0xFF
            elif kind == 4:
                row[x] = (row[x] + paeth(left, up, corner)) & 0xFF
        rows.append(bytes(row))
        previous = row
    pixels = [[row[x * channels:x * channels + 3] for x in range(width)] for row in rows]
    return width, height, pixels


def write_palette(path, width, height, pixels):
    # The picture has few colours; the rarest ones go to their nearest frequent neighbour.
    counts = {}
    for row in pixels:
        for pixel in row:
            counts[pixel] = counts.get(pixel, 0) + 1
    palette = sorted(counts, key=counts.get, reverse=True)[:256]
    index = {colour: number for number, colour in enumerate(palette)}
    for colour in counts:
        if colour not in index:
            nearest = min(palette, key=lambda kept: sum((a - b) ** 2 for a, b in zip(colour, kept)))
            index[colour] = index[nearest]

    raw = b"".join(b"\x00" + bytes(index[pixel] for pixel in row) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    Path(path).write_bytes(SIGNATURE
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", b"".join(palette))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Rewrite an RGB picture as a paletted PNG.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    write_palette(args.target, *read_rgb(args.source))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Global-route usage map from a guide file."""

import struct
import sys
import zlib

import numpy

GCELL = 570
PITCH = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
TILE = 10
SCALE = 8


def read_usage(path, die):
    size = die // GCELL + 1
    count = {layer: numpy.zeros((size, size)) for layer in PITCH}
    boxes = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            count[fields[4]][y1 // GCELL:(y2 - 1) // GCELL + 1, x1 // GCELL:(x2 - 1) // GCELL + 1] += 1
            boxes += 1
    if boxes == 0:
        sys.exit(f"guide_map: no guide boxes in {path}")
    print(f"guide_map: {boxes} guide boxes read from {path}")
    return {layer: count[layer] / (GCELL / PITCH[layer]) for layer in PITCH}


def tiles(usage):
    rows = usage.shape[0] // TILE
    return usage[:rows * TILE, :rows * TILE].reshape(rows, TILE, rows, TILE).mean(axis=(1, 3))


def write_png(path, image):
    height, width = image.shape
    rows = b""
    for y in range(height - 1, -1, -1):
        line = bytearray()
        for x in range(width):
            value = image[y, x]
            line += bytes((int(255 * value), int(153 * (1 - value)), int(255 * (1 - value)))) * SCALE
        rows += (b"\x00" + bytes(line)) * SCALE

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width * SCALE, height * SCALE, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: guide_map.py GUIDE_FILE DIE_SIDE_DBU OUT.png")
    usage = read_usage(sys.argv[1], int(sys.argv[2]))

    # Report the worst 5.7 um tiles of each lower layer
    for layer in ("M2", "M3", "M4"):
        tiled = tiles(usage[layer])
        y, x = numpy.unravel_index(tiled.argmax(), tiled.shape)
        print(f"guide_map: {layer} mean {usage[layer].mean():.2f}, worst tile {tiled.max():.2f} "
              f"at ({x * TILE * GCELL / 1000:.0f}, {y * TILE * GCELL / 1000:.0f}) um, "
              f"{(tiled > 0.6).sum()} tiles over 0.6")

    # Draw the mean of M2 to M5, red at 80% of the tracks
    lower = sum(usage[layer] for layer in ("M2", "M3", "M4", "M5")) / 4
    write_png(sys.argv[3], numpy.clip(tiles(lower) / 0.8, 0, 1))
    print(f"guide_map: wrote {sys.argv[3]}")


main()

#!/usr/bin/env python3
"""Congestion map of a global route as a PNG picture."""

import struct
import sys
import zlib

SCALE = 4


def read_usage(path):
    """Read the gcell edges, the blocks and each gcell's capacity and usage."""
    xs, ys, blocks, cells = [], [], [], {}
    with open(path) as usage:
        for line in usage:
            words = line.split()
            if not words or words[0] in ("#", "die", "layers"):
                continue
            if words[0] == "x":
                xs = [float(word) for word in words[1:]]
            elif words[0] == "y":
                ys = [float(word) for word in words[1:]]
            elif words[0] == "block":
                blocks.append([float(word) for word in words[1:]])
            else:
                i, j = int(words[0]), int(words[1])
                cells[(i, j)] = [float(word) for word in words[2:]]
    if not xs or not ys or not cells:
        sys.exit(f"{path}: no gcell grid or usage found")
    return xs, ys, blocks, cells


def load(figures):
    """Usage over capacity on all layers, above 1 where any layer overflows."""
    capacities, usages = figures[0::2], figures[1::2]
    if any(usage > capacity for capacity, usage in zip(capacities, usages)):
        return 2.0
    if sum(capacities) == 0:
        return None
    return sum(usages) / sum(capacities)


def colour(value):
    """Dark grey for no room, blue through green and yellow to red when full."""
    if value is None:
        return (40, 40, 40)
    stops = [(0.0, (20, 30, 140)), (0.5, (30, 170, 60)),
             (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    if value >= 1.0:
        return (255, 0, 255) if value > 1.0 else stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows as a PNG file."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py USAGE_FILE PICTURE")
    xs, ys, blocks, cells = read_usage(sys.argv[1])
    columns, rows = len(xs) - 1, len(ys) - 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[0] * (3 * width) for _ in range(height)]

    # Paint each gcell by its load, magenta where a layer overflows
    over = 0
    for (i, j), figures in cells.items():
        value = load(figures)
        over += value is not None and value > 1.0
        rgb = colour(value)
        for dy in range(SCALE):
            row = pixels[height - 1 - (j * SCALE + dy)]
            for dx in range(SCALE):
                row[3 * (i * SCALE + dx):3 * (i * SCALE + dx) + 3] = rgb

    # Outline the blocks in white
    def to_column(x):
        return min(width - 1, int(x / xs[-1] * width))

    def to_row(y):
        return min(height - 1, height - 1 - int(y / ys[-1] * height))

    for x1, y1, x2, y2 in blocks:
        left, right, top, bottom = to_column(x1), to_column(x2), to_row(y2), to_row(y1)
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[row][3 * column:3 * column + 3] = (255, 255, 255)
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[row][3 * column:3 * column + 3] = (255, 255, 255)

    write_png(sys.argv[2], width, height, pixels)
    print(f"congestion map: {columns} x {rows} gcells, {over} over capacity, "
          f"written to {sys.argv[2]}")


if __name__ == "__main__":
    main()

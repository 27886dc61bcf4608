#!/usr/bin/env python3

import os
import re
import struct
import sys
import zlib

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
SCALE = 2


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def macro_layers(paths):
    layers = {}
    for path in paths:
        name = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    layers[name] = set()
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and len(words) == 1:
                    in_obs = False
                elif in_obs and words[0] == "LAYER" and name:
                    layers[name].add(words[1])
    return layers


def read_def(path, sizes):
    units = 1000
    die = None
    macros = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = pattern.search(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    macros.append((match.group(2), x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion map: no DIEAREA in " + path)
    return units, die, macros


# crossings of gcell edges per layer, each net counted once on an edge
def read_guides(path, units):
    gcell = None
    usage = {layer: {} for layer in HORIZONTAL + VERTICAL}
    edges = set()
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] == ")":
                for layer, column, row in edges:
                    counts = usage[layer]
                    counts[(column, row)] = counts.get((column, row), 0) + 1
                edges = set()
                continue
            if len(words) != 5 or words[4] not in usage:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            if gcell is None:
                gcell = min(x1 - x0, y1 - y0)
            layer = words[4]
            if layer in HORIZONTAL:
                row = y0 // gcell
                for column in range(x0 // gcell, x1 // gcell - 1):
                    edges.add((layer, column, row))
            else:
                column = x0 // gcell
                for row in range(y0 // gcell, y1 // gcell - 1):
                    edges.add((layer, column, row))
    if gcell is None:
        sys.exit("congestion map: no routes in " + path)
    return gcell / units, usage


# dark blue for an empty gcell, green at half of the free tracks, yellow at
# three quarters, red at all of them
def colour(share):
    stops = [(0.0, (10, 10, 60)), (0.5, (30, 160, 60)), (0.75, (230, 210, 30)), (1.0, (220, 30, 30))]
    share = max(0.0, min(share, 1.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    lefs = os.environ["MACRO_LEFS"].split()
    sizes = macro_sizes(lefs)
    blocked = macro_layers(lefs)
    units, (die_width, die_height), macros = read_def(os.environ["DEF_FILE"], sizes)
    if not macros:
        sys.exit("congestion map: no macro of the LEFs is placed in the DEF")
    gcell, usage = read_guides(os.environ["GUIDE_FILE"], units)
    columns = int(die_width / gcell) + 1
    rows = int(die_height / gcell) + 1

    # Free tracks are those that the macros leave. Power straps are not
    # taken off, so the router sees a little less room than the map shows.
    grey = set()
    free = {}
    for column in range(columns):
        for row in range(rows):
            x = (column + 0.5) * gcell
            y = (row + 0.5) * gcell
            covered = set()
            for name, x0, y0, x1, y1 in macros:
                if x0 <= x < x1 and y0 <= y < y1:
                    covered |= blocked.get(name, set())
                    grey.add((column, row))
            free[(column, row)] = (
                sum(gcell / PITCH[layer] for layer in HORIZONTAL if layer not in covered),
                sum(gcell / PITCH[layer] for layer in VERTICAL if layer not in covered),
            )

    width = columns * SCALE
    height = rows * SCALE
    pixels = bytearray(width * height * 3)
    worst = 0.0
    for column in range(columns):
        for row in range(rows):
            horizontal, vertical = free[(column, row)]
            across = sum(usage[layer].get((column, row), 0) for layer in HORIZONTAL)
            along = sum(usage[layer].get((column, row), 0) for layer in VERTICAL)
            share = max(across / horizontal if horizontal else 0.0, along / vertical if vertical else 0.0)
            worst = max(worst, share)
            rgb = colour(share)
            if (column, row) in grey and share < 0.05:
                rgb = (90, 90, 90)
            for dy in range(SCALE):
                line = (height - 1 - (row * SCALE + dy)) * width
                for dx in range(SCALE):
                    offset = (line + column * SCALE + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    # macro outlines
    for name, x0, y0, x1, y1 in macros:
        left, right = int(x0 / gcell) * SCALE, min(int(x1 / gcell) * SCALE, width - 1)
        bottom, top = int(y0 / gcell) * SCALE, min(int(y1 / gcell) * SCALE, height - 1)
        for x in range(left, right + 1):
            for y in (bottom, top):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xc8\xc8\xc8"
        for y in range(bottom, top + 1):
            for x in (left, right):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xc8\xc8\xc8"

    write_png(os.environ["IMAGE_FILE"], pixels, width, height)
    print(f"congestion map: {columns} x {rows} gcells of {gcell:.2f} um, busiest at {100 * worst:.0f}% of its free tracks")


if __name__ == "__main__":
    main()

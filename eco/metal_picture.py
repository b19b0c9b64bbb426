#!/usr/bin/env python3
"""Picture of a metal-only ECO: used spares and rerouted wires."""

import argparse
import re
import struct
import zlib

BACKGROUND = (16, 16, 24)
CELL = (70, 70, 80)
SPARE = (150, 130, 40)
USED = (230, 40, 40)
WIRE_COLOURS = {
    "M1": (90, 160, 255),
    "M2": (60, 220, 220),
    "M3": (80, 230, 120),
    "M4": (250, 200, 60),
    "M5": (250, 130, 50),
    "M6": (220, 90, 220),
    "M7": (255, 255, 255),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, nets):
    units = 1000
    components = []
    wires = []
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(1)) / units,
                                       int(match.group(2)) / units, match.group(3)))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1] if words[1] in nets else None
                if current is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", line)
                if match:
                    layer = match.group(1)
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    x2 = x1 if match.group(4) == "*" else int(match.group(4))
                    y2 = y1 if match.group(5) == "*" else int(match.group(5))
                    wires.append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    return components, wires


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's eco_changes.txt")
    parser.add_argument("--spares", required=True, help="the edits' list of used spares")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--scale", type=float, default=20.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = set()
    with open(arguments.changes) as changes:
        for line in changes:
            if line.startswith("net "):
                nets.add(line.split()[1])
    used = set()
    with open(arguments.spares) as spares:
        for line in spares:
            if line.startswith("spare_"):
                used.add(line.split()[0])
    print(f"reading {arguments.layout}: {len(nets)} rerouted nets, {len(used)} used spares")
    sizes = read_sizes(arguments.lef)
    components, wires = read_def(arguments.layout, nets)

    x1, y1, x2, y2 = arguments.area
    scale = arguments.scale
    width = int((x2 - x1) * scale)
    height = int((y2 - y1) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour, border=False):
        column1 = max(0, int((left - x1) * scale))
        column2 = min(width, max(column1 + 1, int((right - x1) * scale)))
        row1 = max(0, int((y2 - top) * scale))
        row2 = min(height, max(row1 + 1, int((y2 - bottom) * scale)))
        for row in range(row1, row2):
            for column in range(column1, column2):
                if border and row1 < row < row2 - 1 and column1 < column < column2 - 1:
                    continue
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(colour)

    # Draw cells, then spares, then the rerouted wires on top
    drawn = 0
    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size is None or x > x2 or y > y2 or x + size[0] < x1 or y + size[1] < y1:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        colour = USED if name in used else SPARE if name.startswith("spare_") else CELL
        fill(x, y, x + size[0], y + size[1], colour, border=colour == CELL)
        drawn += 1
    half = 0.5 / scale * 2
    for layer, wx1, wy1, wx2, wy2 in wires:
        fill(min(wx1, wx2) - half, min(wy1, wy2) - half, max(wx1, wx2) + half, max(wy1, wy2) + half,
             WIRE_COLOURS.get(layer, (255, 255, 255)))
    write_png(arguments.out, width, height, pixels)
    print(f"wrote {arguments.out}: {drawn} cells, {len(wires)} wire segments, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())

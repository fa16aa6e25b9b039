#!/usr/bin/env python3
"""Congestion map of the global routes."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 2.0


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die size and the boxes of the macros, in um."""
    die = None
    boxes = []
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"congestion_map: {path} has no DIEAREA")
    return die, boxes


def read_report(path):
    """Each overflowing gcell edge as its box and its excess of tracks."""
    found = []
    congestion = 0
    with open(path) as handle:
        for line in handle:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                found.append((*map(float, match.groups()), congestion))
    return found


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the overflowing gcell edges of a congestion report over the "
                                     "die and its macros, red by excess.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros to outline")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, boxes = read_def(args.def_file, macro_sizes(args.lef))
    try:
        edges = read_report(args.report)
    except FileNotFoundError:
        edges = []
    pixels = np.zeros((int(die[1] * SCALE) + 1, int(die[0] * SCALE) + 1, 3), dtype=np.uint8)
    pixels[:] = (24, 24, 24)

    def span(x1, y1, x2, y2):
        return (slice(int(y1 * SCALE), max(int(y2 * SCALE), int(y1 * SCALE) + 1)),
                slice(int(x1 * SCALE), max(int(x2 * SCALE), int(x1 * SCALE) + 1)))

    for box in boxes:
        pixels[span(*box)] = (70, 90, 120)
    worst = max([edge[4] for edge in edges], default=1) or 1
    for x1, y1, x2, y2, congestion in edges:
        red = 120 + int(135 * congestion / worst)
        pixels[span(x1, y1, x2, y2)] = (red, 30, 30)
    write_png(args.out, pixels)
    print(f"congestion_map: {len(edges)} overflowing gcell edges, at most {worst if edges else 0} tracks over, "
          f"{len(boxes)} macros, written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Outline and pins of the hardened tile."""

import argparse
import re
import sys


def lef_lines(path, macro):
    """The macro's size, and each pin's direction, use and shapes."""
    lines = []
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE":
                lines.append(f"size {words[1]} {words[3]}")
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] in ("DIRECTION", "USE"):
                lines.append(f"pin {pin} {words[0].lower()} {words[1]}")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                lines.append(f"pin {pin} shape {layer} {' '.join(words[1:5])}")
            elif pin and words[:2] == ["END", pin]:
                pin = None
    if not lines:
        sys.exit(f"tile_interface: {path} has no macro {macro}")
    return lines


def liberty_lines(path):
    """Each pin and bus with its direction."""
    lines = set()
    pattern = re.compile(r'^\s*(pin|bus)\("?([^")]+)"?\)\s*\{')
    with open(path) as handle:
        group = None
        for line in handle:
            match = pattern.match(line)
            if match:
                group = f"{match.group(1)} {match.group(2)}"
                continue
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if group and direction:
                lines.add(f"liberty {group} {direction.group(1)}")
                group = None
    if not lines:
        sys.exit(f"tile_interface: {path} has no pins")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the tile's outline and pins from its LEF and Liberty, "
                                     "and leaves the file alone when they have not changed.")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = "\n".join(sorted(lef_lines(args.lef, args.macro)) + liberty_lines(args.lib)) + "\n"
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"tile_interface: {args.out} written")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Floorplan check of egc_top."""

import argparse
import re
import sys

TILE = "egc_tile"
SRAM = "fakeram_256x64"
MOST_CHANNEL = 12.0
ASPECT = (2.5, 3.6)
TOLERANCE = 0.001


def read_macros(paths):
    """Size of each macro and the boxes of its pins, in um."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}, "clock": None}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif macro and pin and words[0] == "USE" and words[1] == "CLOCK":
                    macros[macro]["clock"] = pin
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    macros[macro]["pins"][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def read_def(path):
    """Die, components with place and orientation, and pins, in um."""
    die = None
    dbu = None
    components = {}
    pins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / dbu for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if section == "COMPONENTS":
                name, master = text.split()[1:3]
                if place:
                    components[name.replace("\\", "")] = {
                        "master": master, "x": int(place.group(1)) / dbu,
                        "y": int(place.group(2)) / dbu, "orient": place.group(3)}
            else:
                name = text.split()[1]
                if place:
                    pins[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    if die is None or dbu is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return die, components, pins


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def outline(part, size):
    """Placed box of a component; the size turns with R90-type orientations."""
    width, height = size
    if part["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return part["x"], part["y"], part["x"] + width, part["y"] + height


def pin_centre(part, size, boxes):
    """Centre of a pin's first box in die coordinates, for N, S, FN and FS."""
    layer, (x1, y1, x2, y2) = boxes[0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    width, height = size
    if part["orient"] in ("FN", "S"):
        x = width - x
    if part["orient"] in ("FS", "S"):
        y = height - y
    return part["x"] + x, part["y"] + y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF views of the tile and the SRAM")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    macros = read_macros(args.lef)
    for name in (TILE, SRAM):
        if name not in macros or macros[name]["size"] is None:
            print(f"check_floorplan: FAIL, no LEF view of {name}")
            return 1
    die, components, pins = read_def(args.def_file)
    report = Report()
    die_x0, die_y0, die_x1, die_y1 = die
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # outline
    report.item("outline", width > height and ASPECT[0] <= width / height <= ASPECT[1],
                f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1, long side east-west")

    # tiles: two rows of eight, north R0 and south mirrored
    tile_size = macros[TILE]["size"]
    tiles = [dict(part, name=name, box=outline(part, tile_size))
             for name, part in components.items() if part["master"] == TILE]
    rows = {}
    for tile in tiles:
        rows.setdefault(round(tile["y"], 3), []).append(tile)
    columns = len(tiles) // 2
    report.item("tile rows", columns > 1 and len(rows) == 2 and all(len(row) == columns for row in rows.values()),
                f"{len(tiles)} tiles in {len(rows)} rows of {sorted(len(row) for row in rows.values())}")
    if len(rows) != 2:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    south, north = [sorted(rows[y], key=lambda tile: tile["x"]) for y in sorted(rows)]
    report.item("row orientation", all(tile["orient"] == "FS" for tile in south) and all(tile["orient"] == "N" for tile in north),
                f"south row {sorted({tile['orient'] for tile in south})} (FS wanted), "
                f"north row {sorted({tile['orient'] for tile in north})} (N wanted)")
    report.item("columns", all(abs(a["x"] - b["x"]) < TOLERANCE for a, b in zip(south, north)),
                "each column's two tiles share their x")

    # channels between the columns of each row
    channels = []
    for row in (south, north):
        channels.extend(right["box"][0] - left["box"][2] for left, right in zip(row, row[1:]))
    equal = max(channels) - min(channels) < TOLERANCE
    report.item("channels", equal and 0 < min(channels) and max(channels) <= MOST_CHANNEL,
                f"{min(channels):.3f} to {max(channels):.3f} um, equal and at most {MOST_CHANNEL} um")
    spine = north[0]["box"][1] - south[0]["box"][3]
    report.item("spine channel", 0 < spine <= MOST_CHANNEL, f"{spine:.3f} um between the rows")

    # clock pins face the spine; an abstract may mark the clock pin as a signal
    clock = macros[TILE]["clock"] or ("clk_core" if "clk_core" in macros[TILE]["pins"] else None)
    faults = []
    for tile in south + north:
        if clock is None:
            break
        x, y = pin_centre(tile, tile_size, macros[TILE]["pins"][clock])
        edge = tile["box"][3] if tile in south else tile["box"][1]
        if abs(y - edge) > 0.5:
            faults.append(tile["name"])
    report.item("clock pins", clock is not None and not faults,
                f"{clock} of every tile on the spine's side" + (f"; not so for {faults[0]}" if faults else ""))

    # chain pins of neighbouring tiles at the same heights
    west_east = []
    for name, boxes in macros[TILE]["pins"].items():
        layer, (x1, y1, x2, y2) = boxes[0]
        if x1 <= TOLERANCE:
            west_east.append(("west", layer, round((y1 + y2) / 2, 3)))
        elif x2 >= tile_size[0] - TOLERANCE:
            west_east.append(("east", layer, round((y1 + y2) / 2, 3)))
    west = sorted((layer, y) for side, layer, y in west_east if side == "west")
    east = sorted((layer, y) for side, layer, y in west_east if side == "east")
    aligned = all(abs(a["y"] - b["y"]) < TOLERANCE and a["orient"] == b["orient"]
                  for row in (south, north) for a, b in zip(row, row[1:]))
    report.item("chain pins", west == east and len(west) > 0 and aligned,
                f"{len(west)} west and {len(east)} east pins at matching heights and layers, "
                "and each row at one height and orientation")

    # SRAMs: set A at the west edge mirrored, set B east of it unmirrored, pins facing
    sram_size = macros[SRAM]["size"]
    srams = [dict(part, name=name, box=outline(part, sram_size))
             for name, part in components.items() if part["master"] == SRAM]
    first_column = min(tile["box"][0] for tile in tiles)
    west_x = min((sram["x"] for sram in srams), default=0)
    set_a = [sram for sram in srams if abs(sram["x"] - west_x) < TOLERANCE]
    set_b = [sram for sram in srams if sram not in set_a]
    report.item("SRAM sets", len(set_a) == 4 and len(set_b) == 4
                and all(sram["orient"] == "FN" for sram in set_a) and all(sram["orient"] == "N" for sram in set_b)
                and len({round(sram["x"], 3) for sram in set_b}) == 1,
                f"{len(set_a)} at x = {west_x:.3f} (FN wanted), {len(set_b)} in one column east of them (N wanted)")
    facing = set_a and set_b and max(sram["box"][2] for sram in set_a) < min(sram["box"][0] for sram in set_b) \
        and max(sram["box"][2] for sram in srams) < first_column
    report.item("west region", bool(facing),
                f"set A's pins face set B's across the logic strip, both west of the tiles at {first_column:.3f} um")

    # macros inside the die and apart
    boxes = [(part["name"], part["box"]) for part in tiles + srams]
    outside = [name for name, box in boxes if box[0] < die_x0 - TOLERANCE or box[1] < die_y0 - TOLERANCE
               or box[2] > die_x1 + TOLERANCE or box[3] > die_y1 + TOLERANCE]
    overlaps = [(a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:]
                if a[1][0] < b[1][2] and b[1][0] < a[1][2] and a[1][1] < b[1][3] and b[1][1] < a[1][3]]
    report.item("macros", not outside and not overlaps,
                f"{len(boxes)} macros inside the die, none overlapping"
                + (f"; {outside[:1]} outside" if outside else "") + (f"; {overlaps[:1]} overlap" if overlaps else ""))

    # pins by edge
    def edge_of(name):
        x, y = pins[name]
        for side, distance in (("west", x - die_x0), ("east", die_x1 - x), ("south", y - die_y0), ("north", die_y1 - y)):
            if distance < 1.0:
                return side
        return "inside"

    rules = [
        ("west", r"^(cell_.*|clk_core|rst_core_n)$", None),
        ("east", r"^clus_.*$", None),
        ("north", r"^(cfg_.*|clk_cfg|rst_cfg_n)$", first_column),
        ("north", r"^scan_.*$", None),
    ]
    for side, pattern, west_of in rules:
        names = [name for name in pins if re.match(pattern, re.sub(r"\[\d+\]$", "", name))]
        wrong = [name for name in names if edge_of(name) != side or (west_of is not None and pins[name][0] > west_of)]
        where = f"the {side} edge" + (f", west of {west_of:.3f} um" if west_of is not None else "")
        report.item(f"pins {pattern}", names and not wrong,
                    f"{len(names)} on {where}" + (f"; {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))
    if "clk_core" in pins:
        middle = (die_y0 + die_y1) / 2
        report.item("clk_core height", abs(pins["clk_core"][1] - middle) <= spine,
                    f"at y = {pins['clk_core'][1]:.3f} um against the middle {middle:.3f} um")
    else:
        report.item("clk_core height", False, "no clk_core pin")

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Boundary figures of the tile's timing view, as the integration guide gives them.

Each figure is read at a clock slew of 0 ps, an input slew of 0 ps and the
smallest load of its table, from the late tables (those without an
sdf_cond), over the live, replay and cluster pins: the clock pin's
insertion to a rising edge (min to max), the minimum period, the latest clock-to-output of
an east pin, and the largest setup and hold of a west pin.
"""

import argparse
import fnmatch
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_views import LibertyError, Table, parse  # noqa: E402

STREAMS = ("live", "replay", "clus")


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group.args[0], group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                yield pin.args[0], pin


def first_point(table):
    point = {}
    for variable, index in zip(table.variables, table.indices):
        point[variable] = 0.0 if "transition" in variable else index[0]
    return table.at(point)


def figures(path):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, a block view holds one")
    found = {"insertion_min": [], "insertion_max": [], "min_period": [], "east_clock_to_output": [],
             "west_setup": [], "west_hold": []}
    for name, pin in pins_of(cells[0]):
        stream = any(fnmatch.fnmatch(name, f"{prefix}_*") for prefix in STREAMS)
        for timing in pin.children("timing"):
            if "sdf_cond" in timing.attributes:
                continue
            kind = timing.attributes.get("timing_type")
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind == "min_clock_tree_path" and "cell_rise" in tables:
                found["insertion_min"].append(first_point(tables["cell_rise"]))
            elif kind == "max_clock_tree_path" and "cell_rise" in tables:
                found["insertion_max"].append(first_point(tables["cell_rise"]))
            elif kind == "minimum_period":
                found["min_period"] += [first_point(t) for t in tables.values()]
            elif kind == "rising_edge" and stream and "_east" in name:
                found["east_clock_to_output"] += [first_point(tables[k]) for k in ("cell_rise", "cell_fall")
                                                  if k in tables]
            elif kind == "setup_rising" and stream and "_west" in name:
                found["west_setup"] += [first_point(t) for t in tables.values()]
            elif kind == "hold_rising" and stream and "_west" in name:
                found["west_hold"] += [first_point(t) for t in tables.values()]
    for key, values in found.items():
        if not values:
            raise LibertyError(f"{path}: no table for {key}")
    return {
        "clock pin insertion, min to max": f"{min(found['insertion_min']):.1f} to {max(found['insertion_max']):.1f}",
        "minimum period": f"{max(found['min_period']):.1f}",
        "clock to east output, latest": f"{max(found['east_clock_to_output']):.1f}",
        "setup of west input, largest": f"{max(found['west_setup']):.1f}",
        "hold of west input, largest": f"{max(found['west_hold']):.1f}",
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", nargs="+", help="Liberty views of the tile")
    args = parser.parse_args()
    try:
        for path in args.views:
            for key, value in figures(path).items():
                print(f"view_figures: {path}: {key} {value} ps")
    except (LibertyError, OSError) as error:
        print(f"view_figures: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Vt mix of a placed design."""

import argparse
import re
import sys

# ASAP7 cell names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(def_path):
    """Master name of every component in the DEF."""
    masters = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                masters.append(words[2])
    if not in_components:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells, the limit")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="percent of cells, after Vt recovery")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.def_file}")
    masters = read_masters(args.def_file)
    counts = {name: 0 for name in FLAVOURS.values()}
    skipped = 0
    for master in masters:
        if PHYSICAL.match(master):
            skipped += 1
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            print(f"vt_mix: FAIL, {master} has no known Vt flavour")
            return 1
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print("vt_mix: FAIL, no standard cells found")
        return 1
    print(f"vt_mix: {total} cells, {skipped} taps and fillers left out")
    print(f"{'Vt':6} {'cells':>7} {'share':>7}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:6} {counts[name]:7d} {100.0 * counts[name] / total:6.1f}%")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    rvt_note = "met" if rvt >= args.min_rvt else "not met"
    print(f"vt_mix: RVT {rvt:.1f}% against {args.min_rvt:.0f}% after Vt recovery ({rvt_note}; not judged here)")
    if slvt > args.max_slvt:
        print(f"vt_mix: FAIL, SLVT {slvt:.1f}% is above {args.max_slvt:.0f}%")
        return 1
    print(f"vt_mix: PASS, SLVT {slvt:.1f}% is within {args.max_slvt:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

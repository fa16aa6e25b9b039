#!/usr/bin/env python3
"""Vt mix of the top's own cells."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("egc_tile", "fakeram_256x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells, the limit")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="percent of cells after Vt recovery")
    parser.add_argument("--recovered", action="store_true", help="hold the RVT share to --min-rvt as well")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.def_file}")
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    left_out = 0
    section = False
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[:1] == ["-"]:
                master = words[2]
                if PHYSICAL.match(master) or master in MACROS:
                    left_out += 1
                    continue
                match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
                if not match or match.group(1) not in FLAVOURS:
                    print(f"vt_mix: FAIL, {master} has no known Vt flavour")
                    return 1
                counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if not section or total == 0:
        print("vt_mix: FAIL, no standard cells found")
        return 1

    print(f"vt_mix: {total} cells, {left_out} macros, taps and fillers left out")
    for name, count in counts.items():
        print(f"vt_mix: {name:5s} {count:7d} {100 * count / total:5.1f}%")
    slvt = 100 * counts["SLVT"] / total
    rvt = 100 * counts["RVT"] / total
    failed = slvt > args.max_slvt
    print(f"vt_mix: {'FAIL' if failed else 'ok'} SLVT {slvt:.1f}%, at most {args.max_slvt:.0f}%")
    if args.recovered:
        failed |= rvt < args.min_rvt
        print(f"vt_mix: {'FAIL' if rvt < args.min_rvt else 'ok'} RVT {rvt:.1f}%, at least {args.min_rvt:.0f}%")
    else:
        print(f"vt_mix: RVT {rvt:.1f}% is held to {args.min_rvt:.0f}% only after Vt recovery (--recovered)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

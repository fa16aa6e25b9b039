#!/usr/bin/env python3
"""Vt mix of a level's own cells."""

import argparse
import re
import sys

# ASAP7 cell names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^- (\S+) (\S+)( |$)")


def read_components(def_path):
    """Name, master and placement status of every component in the DEF."""
    components = []
    section = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return components
            if not section:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            match = COMPONENT.match(text)
            if not match:
                raise ValueError(f"unparsed component statement: {text[:80]}")
            status = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\b", text)
            components.append((match.group(1), match.group(2), status.group(1) if status else "UNPLACED"))
    raise ValueError(f"{def_path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", dest="macros", action="append", default=[], help="master of a macro, left out")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells, at most")
    parser.add_argument("--min-rvt", type=float, default=35.0, help="percent of cells, at least")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.def_file}")
    print("vt_mix: counting placed standard cells, without fill, decap and tap cells and macros "
          f"({' '.join(args.macros) or 'none at this level'})")
    print("vt_mix: stricter reading: RVT is held to its floor at every stage, not only after Vt recovery, "
          "and an unplaced cell or a master of no known Vt fails")
    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"vt_mix: FAIL, {error}")
        return 1

    counts = dict.fromkeys(("SLVT", "LVT", "RVT"), 0)
    physical = macros = 0
    faults = []
    for name, master, status in components:
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master in args.macros:
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            faults.append(f"{name} is a {master}, which has no known Vt")
            continue
        if status == "UNPLACED":
            faults.append(f"{name} ({master}) is not placed")
            continue
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    print(f"vt_mix: {total} cells, {physical} fill, decap and tap cells and {macros} macros left out")
    if faults:
        print(f"vt_mix: FAIL, {len(faults)} cells can't be counted, such as {faults[0]}")
        return 1
    if total == 0:
        print("vt_mix: FAIL, no standard cells found")
        return 1

    print(f"vt_mix: {'Vt':5} {'cells':>7} {'share':>7}")
    for flavour, count in counts.items():
        print(f"vt_mix: {flavour:5} {count:7d} {100.0 * count / total:6.1f}%")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    slvt_ok = slvt <= args.max_slvt
    rvt_ok = rvt >= args.min_rvt
    print(f"vt_mix: {'ok  ' if slvt_ok else 'FAIL'} SLVT {slvt:.1f}%, at most {args.max_slvt:.0f}%")
    print(f"vt_mix: {'ok  ' if rvt_ok else 'FAIL'} RVT {rvt:.1f}%, at least {args.min_rvt:.0f}%")
    verdict = "PASS" if slvt_ok and rvt_ok else "FAIL"
    print(f"vt_mix: {verdict}, SLVT {slvt:.1f}% and RVT {rvt:.1f}% of {total} cells")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

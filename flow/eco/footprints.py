#!/usr/bin/env python3
"""Vt twin footprints."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# The obstructions hold each flavour's own implant layer (RVTN, LVTP, SLVTN and so on).
IMPLANT = re.compile(r"\b(R|L|SL)VT([NP])\b")


def read_macros(path):
    """Body of every macro in a LEF, with the Vt suffix taken out of its lines."""
    macros = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                body = []
            elif name and words[:2] == ["END", name]:
                macros[name] = body
                name = None
            elif name:
                body.append(IMPLANT.sub(r"VT\2", " ".join(words).replace(name, "CELL")))
    if name:
        raise ValueError(f"{path}: macro {name} has no END")
    return macros


def parts(body):
    """Size, site, class, each pin's lines and the obstructions of a macro body."""
    found = {"size": [], "site": [], "class": [], "obs": []}
    section = None
    for line in body:
        words = line.split()
        if words[0] in ("SIZE", "SITE", "CLASS"):
            found[words[0].lower()].append(line)
        elif words[0] == "PIN":
            section = f"pin {words[1]}"
            found[section] = []
        elif words[0] == "OBS":
            section = "obs"
        elif section:
            found[section].append(line)
            if words[0] == "END" and words[1:] == [section.split()[-1]]:
                section = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", nargs="+", help="cell LEFs of every Vt flavour")
    args = parser.parse_args()

    # group the macros by function
    families = {}
    for path in args.lefs:
        print(f"footprints: reading {path}")
        for name, body in read_macros(path).items():
            match = FLAVOUR.search(name)
            if not match:
                continue
            families.setdefault(FLAVOUR.sub("", name), {})[match.group(1)] = parts(body)

    # compare each flavour with RVT
    failed = 0
    complete = 0
    for function, flavours in sorted(families.items()):
        if set(flavours) != {"R", "L", "SL"}:
            print(f"footprints: FAIL, {function} has only {' '.join(sorted(flavours))}")
            failed += 1
            continue
        complete += 1
        reference = flavours["R"]
        for flavour in ("L", "SL"):
            other = flavours[flavour]
            for key in sorted(set(reference) | set(other)):
                if reference.get(key) != other.get(key):
                    failed += 1
                    if failed <= 20:
                        print(f"footprints: FAIL, {function}_ASAP7_75t_{flavour} differs from RVT in {key}")

    if complete == 0:
        print("footprints: FAIL, no cell with all three flavours")
        return 1
    if failed:
        print(f"footprints: FAIL, {failed} differences over {len(families)} functions")
        return 1
    print(f"footprints: PASS, {complete} functions, each with RVT, LVT and SLVT of the same size, site, pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())

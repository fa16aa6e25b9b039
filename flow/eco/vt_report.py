#!/usr/bin/env python3
"""Vt mix and leakage of a Vt recovery."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from vt_mix import FLAVOURS, PHYSICAL, read_components  # noqa: E402

MACROS = ("egc_tile", "fakeram_256x64")
SLACK_LINE = re.compile(r"^vt_swap: (start|after|extracted) (slow|fast) setup WNS (\S+) ps TNS (\S+) ps, "
                        r"hold WNS (\S+) ps TNS (\S+) ps$")
MOVE_LINE = re.compile(r"^vt_swap: (R|L|SL) to (R|L|SL): (\d+) cells$")


def vt_counts(def_path):
    """Cells of each Vt, fill, decap, tap cells and macros left out."""
    counts = dict.fromkeys(("SLVT", "LVT", "RVT"), 0)
    for _name, master, _status in read_components(def_path):
        if PHYSICAL.match(master) or master in MACROS:
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            raise ValueError(f"{def_path}: {master} has no known Vt")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


def leakage(report_path):
    """Leakage in uW of the cells and of the macros, from a power report."""
    rows = {}
    for line in Path(report_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[words[0]] = float(words[3]) * 1e6
    if "Total" not in rows or "Macro" not in rows:
        raise ValueError(f"{report_path}: no Total or Macro row")
    return {"cells": rows["Total"] - rows["Macro"], "macros": rows["Macro"], "total": rows["Total"]}


def slacks(log_path):
    """{(stage, corner): (setup WNS, setup TNS, hold WNS, hold TNS)} from the swap log."""
    found = {}
    moves = {}
    for line in Path(log_path).read_text().splitlines():
        match = SLACK_LINE.match(line)
        if match:
            found[(match.group(1), match.group(2))] = tuple(float(value) for value in match.groups()[2:])
        match = MOVE_LINE.match(line)
        if match:
            moves[f"{match.group(1)} to {match.group(2)}"] = int(match.group(3))
    for stage in ("start", "after", "extracted"):
        for corner in ("slow", "fast"):
            if (stage, corner) not in found:
                raise ValueError(f"{log_path}: no {stage} slack line at the {corner} corner")
    if not moves:
        raise ValueError(f"{log_path}: no moves counted")
    return found, moves


def module_of(endpoint):
    """Module path and register of a path's endpoint, generate indices taken out."""
    if not endpoint:
        return "(no timed path)", ""
    if "/" not in endpoint:
        return "(output port)", re.sub(r"\[\d+\]$", "", endpoint)
    register = endpoint.rsplit("/", 1)[0]
    register = re.sub(r"\$_.*$", "", register)
    register = re.sub(r"\[\d+\]", "", register)
    parts = register.split(".")
    if len(parts) == 1:
        return "(level's own registers)", parts[0]
    return ".".join(parts[:-1][:3]), ".".join(parts[:-1] + [parts[-1]])


def summary(values):
    values = sorted(values)
    return f"{values[0]:7.1f} {statistics.median(values):7.1f} {values[-1]:7.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--closed-def", required=True)
    parser.add_argument("--recovered-def", required=True)
    parser.add_argument("--closed-leakage", required=True, help="power report at TT of the closed database")
    parser.add_argument("--recovered-leakage", required=True, help="power report at TT after the swap")
    parser.add_argument("--swap-log", required=True)
    parser.add_argument("--kept", required=True, help="table of the cells that stay LVT or SLVT")
    parser.add_argument("--tile-leakage", nargs=2, help="the tile's closed and recovered power reports at TT")
    parser.add_argument("--tiles", type=int, default=0, help="copies of the tile in the level")
    parser.add_argument("--min-rvt", type=float, default=35.0)
    parser.add_argument("--max-slvt", type=float, default=28.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    print(f"vt_report: reading {args.closed_def} and {args.recovered_def}")
    try:
        before, after = vt_counts(args.closed_def), vt_counts(args.recovered_def)
        leak_before, leak_after = leakage(args.closed_leakage), leakage(args.recovered_leakage)
        timing, moves = slacks(args.swap_log)
        with open(args.kept) as handle:
            kept = list(csv.DictReader(handle, delimiter="\t"))
        tile_before = tile_after = None
        if args.tile_leakage:
            tile_before, tile_after = (leakage(path) for path in args.tile_leakage)
    except (OSError, ValueError) as error:
        print(f"vt_report: FAIL, {error}")
        return 1

    # Vt mix
    total_before, total_after = sum(before.values()), sum(after.values())
    say(f"{args.level} Vt recovery")
    say()
    say("Vt mix of the level's own cells (fill, decap and tap cells and macros left out)")
    say(f"{'Vt':6} {'closed':>8} {'share':>7} {'recovered':>10} {'share':>7}")
    for flavour in ("SLVT", "LVT", "RVT"):
        say(f"{flavour:6} {before[flavour]:8d} {100 * before[flavour] / total_before:6.1f}% "
            f"{after[flavour]:10d} {100 * after[flavour] / total_after:6.1f}%")
    say(f"{'cells':6} {total_before:8d} {'':7} {total_after:10d}")
    say("moves: " + ", ".join(f"{key} {count}" for key, count in sorted(moves.items()) if key.split()[0] != key.split()[-1]))

    # leakage
    say()
    say("Leakage at TT, uW")
    say(f"{'part':34} {'closed':>10} {'recovered':>10} {'saved':>7}")

    def row(name, old, new):
        say(f"{name:34} {old:10.3f} {new:10.3f} {100 * (old - new) / old:6.1f}%")

    row("own cells", leak_before["cells"], leak_after["cells"])
    if leak_before["macros"] > 0:
        row("SRAMs", leak_before["macros"], leak_after["macros"])
        row("own cells and SRAMs", leak_before["total"], leak_after["total"])
    if tile_before and args.tiles:
        row(f"{args.tiles} tiles", args.tiles * tile_before["total"], args.tiles * tile_after["total"])
        row(f"whole block with {args.tiles} tiles", leak_before["total"] + args.tiles * tile_before["total"],
            leak_after["total"] + args.tiles * tile_after["total"])

    # slack
    say()
    say("Slack in the ECO's own timing (the flow's extraction, SS and FF in one session), ps")
    say(f"{'figure':22} {'closed':>9} {'recovered':>10} {'re-extracted':>13}")
    names = ("setup WNS", "setup TNS", "hold WNS", "hold TNS")
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        for index, name in enumerate(names):
            say(f"{label + ' ' + name:22} {timing[('start', corner)][index]:9.2f} "
                f"{timing[('after', corner)][index]:10.2f} {timing[('extracted', corner)][index]:13.2f}")

    # where the fast cells stay
    say()
    say(f"{len(kept)} cells stay LVT or SLVT. Each is given the module of the endpoint of its worst setup path;")
    say("reason 'slack' means under the margin before its turn, the others name the figure that its swap cost.")
    reasons = sorted(Counter(entry["reason"] for entry in kept))
    by_module = defaultdict(list)
    by_register = defaultdict(list)
    for entry in kept:
        module, register = module_of(entry["endpoint"])
        by_module[module].append(entry)
        by_register[register or module].append(entry)

    def table(title, groups, limit):
        say()
        say(title)
        say(f"{'':42} {'LVT':>5} {'SLVT':>5} " + " ".join(f"{reason:>8}" for reason in reasons)
            + f" {'slack min':>9} {'median':>7} {'max':>7}")
        ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
        for name, entries in ranked[:limit]:
            flavours = Counter(re.search(r"_ASAP7_75t_([A-Z]+)$", entry["master"]).group(1) for entry in entries)
            counted = Counter(entry["reason"] for entry in entries)
            say(f"{name[:42]:42} {flavours['L']:5d} {flavours['SL']:5d} "
                + " ".join(f"{counted[reason]:8d}" for reason in reasons)
                + f" {summary(float(entry['slack_ps']) for entry in entries)}")
        if len(ranked) > limit:
            rest = sum(len(entries) for _name, entries in ranked[limit:])
            say(f"{'(' + str(len(ranked) - limit) + ' more, ' + str(rest) + ' cells)':42}")

    table("By module", by_module, 25)
    table("By endpoint register", by_register, 25)

    # shares against the limits
    say()
    rvt = 100 * after["RVT"] / total_after
    slvt = 100 * after["SLVT"] / total_after
    failed = rvt < args.min_rvt or slvt > args.max_slvt or total_before != total_after
    say(f"{'FAIL' if failed else 'PASS'}: RVT {rvt:.1f}% (at least {args.min_rvt:.0f}%), "
        f"SLVT {slvt:.1f}% (at most {args.max_slvt:.0f}%), {total_after} cells against {total_before} closed")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"vt_report: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

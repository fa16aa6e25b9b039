#!/usr/bin/env python3
# Register enable duty on the workload

import argparse
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PERIOD_NS = "0.89285"
TOP_SCOPE = "power_dump_tb.bench.dut"
TILE_SCOPE = TOP_SCOPE + ".g_row[0].g_column[0].u_tile"
TILE_COPIES = 14
SHOWN = 40


def fail(message):
    print(f"enable_duty: FAIL {message}")
    sys.exit(1)


def group_key(path):
    path = re.sub(r"\[\d+\]", "[]", path)
    return re.sub(r"(\[\])+$", "", path)


def held_share(row):
    # A gated register's clock pin sees only the edges that pass its gate,
    # so only those of them at which it keeps its value are counted.
    if row["clocked"] <= 0:
        return 0.0
    return max(0.0, 1.0 - row["duty"] / row["clocked"])


def read_registers(paths):
    registers = []
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing file {path}")
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["level", "unit", "register", "flops", "power_mw", "clock_pin_mw", "qn_toggles_per_cycle",
                          "clocked_share"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    level, unit, register = fields[:3]
                    flops = int(fields[3])
                    power, clock, toggles, clocked = (float(value) for value in fields[4:])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
                registers.append(dict(level=level, unit=unit, register=register, flops=flops,
                                      power=power, clock=clock, toggles=toggles, clocked=clocked))
    if not registers:
        fail("no register groups")
    return registers


def build(arguments, build_dir):
    rtl = Path(arguments.rtl).resolve()
    bench = Path(__file__).resolve().parent / "power_dump_tb.sv"
    listing = rtl / "tb" / "bench.f"
    for path in [listing, bench]:
        if not path.is_file():
            fail(f"missing file {path}")

    # point the file list at the RTL folder
    files = [str(rtl / line.strip()) for line in listing.read_text().splitlines() if line.strip()]
    files.append(str(bench))
    (build_dir / "bench.f").write_text("\n".join(files) + "\n")

    # build the dump bench
    command = shlex.split(arguments.verilate) + [
        "--binary", "--timing", "--trace", "-Wno-fatal", "-j", str(arguments.jobs), "--threads", "1",
        "--top-module", "power_dump_tb", "-f", str(build_dir / "bench.f"), "-Mdir", str(build_dir / "obj")]
    print(f"enable_duty: building power_dump_tb on {rtl}")
    with open(build_dir / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"build failed, see {build_dir / 'build.log'}")
    binary = build_dir / "obj" / "Vpower_dump_tb"
    if not binary.is_file():
        fail(f"no model at {binary}")
    return rtl, binary


def run(rtl, binary, build_dir):
    # run from the RTL folder, where the bench finds its test cases
    vcd = build_dir / "workload.vcd"
    print(f"enable_duty: running +test=workload +period_ns={PERIOD_NS}")
    with open(build_dir / "run.log", "w") as log:
        status = subprocess.run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}", f"+dump={vcd}"],
                                cwd=rtl, stdout=log, stderr=subprocess.STDOUT).returncode
    text = (build_dir / "run.log").read_text()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload run failed, see {build_dir / 'run.log'}")
    return vcd


def read_vcd(path, registers):
    if not path.is_file():
        fail(f"missing file {path}")
    wanted = {}
    for entry in registers:
        scope = TILE_SCOPE if entry["level"] == "egc_tile" else TOP_SCOPE
        wanted[(scope, group_key(entry["register"]))] = entry

    # map the dumped variables to the register groups and the valids
    members = defaultdict(list)
    valids = {}
    clock = None
    scopes = []
    handle = open(path)
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            scope = ".".join(scopes)
            if scope == TOP_SCOPE and name == "clk_core":
                clock = code
            for base in (TILE_SCOPE, TOP_SCOPE):
                if scope == base or scope.startswith(base + "."):
                    relative = (scope[len(base) + 1:] + "." if scope != base else "") + name
                    key = (base, group_key(relative))
                    if key in wanted:
                        members[key].append(code)
                    if "valid" in name and not (base == TOP_SCOPE and scope.startswith(TOP_SCOPE + ".g_row")):
                        valids[code] = (("tile " if base == TILE_SCOPE else "top ") + relative, width)
                    break
        elif words[0] == "$timescale":
            timescale = " ".join(words[1:]).replace("$end", "").strip() or handle.readline().strip()
        elif words[0] == "$enddefinitions":
            break
    if timescale != "1ps":
        fail(f"{path}: timescale {timescale}, expected 1ps")
    if clock is None:
        fail(f"{path}: no clk_core under {TOP_SCOPE}")

    # count the edges at which each member takes a new value
    tracked = {code for codes in members.values() for code in codes} | set(valids) | {clock}
    value = {}
    changed = set()
    edges = 0
    new_value = defaultdict(int)
    high = defaultdict(int)
    rising = False
    now = 0

    def close_step():
        nonlocal edges
        if rising:
            edges += 1
            for code in changed:
                new_value[code] += 1
        changed.clear()

    for line in handle:
        head = line[0]
        if head == "#":
            close_step()
            rising = False
            try:
                now = int(line[1:])
            except ValueError:
                fail(f"{path}: unparsed line {line.strip()[:80]!r}")
            continue
        words = line.split()
        if head in "br" and len(words) == 2:
            bits, code = words[0][1:], words[1]
        elif head in "01xzXZ" and len(words) == 1 and len(line.strip()) > 1:
            bits, code = head, line[1:].strip()
        elif head == "$" or head == "\n":
            continue
        else:
            fail(f"{path}: unparsed line {line.strip()[:80]!r}")
        if code not in tracked:
            continue
        if code == clock:
            if bits == "1" and value.get(code) == "0":
                rising = True
                # sample the valids as the edge sees them
                for valid in valids:
                    level = value.get(valid, "0")
                    high[valid] += level.count("1")
        elif value.get(code) is not None and value[code] != bits:
            changed.add(code)
        value[code] = bits
    close_step()
    handle.close()
    if edges == 0:
        fail(f"{path}: no clk_core edge")
    return wanted, members, valids, edges, new_value, high, now


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with rtl, tb and tests/cases")
    parser.add_argument("--build", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register tables of the power reports")
    parser.add_argument("--verilate", required=True, help="the simulator's Verilator front end")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vcd", help="read this dump and skip the build and run")
    arguments = parser.parse_args()

    registers = read_registers(arguments.registers)
    build_dir = Path(arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    if arguments.vcd:
        vcd = Path(arguments.vcd)
        source = f"the dump {vcd}"
    else:
        rtl, binary = build(arguments, build_dir)
        vcd = run(rtl, binary, build_dir)
        source = f"power_dump_tb on {rtl}, +test=workload +period_ns={PERIOD_NS}"

    print(f"enable_duty: reading {vcd}")
    wanted, members, valids, edges, new_value, high, last_ps = read_vcd(vcd, registers)

    # check that the dump reaches the end of the run
    run_log = vcd.parent / "run.log"
    finish = re.search(r"power_dump_tb: finish at (\d+) ps", run_log.read_text()) if run_log.is_file() else None
    if finish is None:
        fail(f"no finish time in {run_log}")
    if last_ps != int(finish.group(1)):
        fail(f"the dump ends at {last_ps} ps, the run at {finish.group(1)} ps")
    print(f"enable_duty: {edges} clk_core edges up to {last_ps} ps")

    # duty of each register group: share of (member, edge) pairs with a new value
    rows = []
    missing = []
    for key, entry in wanted.items():
        codes = members.get(key, [])
        copies = TILE_COPIES if entry["level"] == "egc_tile" else 1
        row = dict(entry, chip=entry["power"] * copies, copies=copies)
        if codes:
            row["duty"] = sum(new_value[code] for code in codes) / (len(codes) * edges)
            row["signals"] = len(codes)
        else:
            row["duty"] = None
            missing.append(entry)
        rows.append(row)
    rows.sort(key=lambda row: -row["chip"])

    lines = [f"Enable duty on the workload", "", f"source: {source}", f"clk_core rising edges: {edges}", ""]
    lines.append(f"{'level':8s} {'unit':16s} {'register':48s} {'flops':>5s} {'mW':>7s} {'chip mW':>8s} "
                 f"{'clock mW':>8s} {'clocked':>7s} {'duty':>6s} {'QN/cyc':>6s}")
    for row in rows[:SHOWN]:
        duty = f"{row['duty']:6.3f}" if row["duty"] is not None else "  none"
        lines.append(f"{row['level'][4:]:8s} {row['unit'][:16]:16s} {row['register'][:48]:48s} {row['flops']:5d} "
                     f"{row['power']:7.3f} {row['chip']:8.3f} {row['clock'] * row['copies']:8.3f} {row['clocked']:7.3f} {duty} "
                     f"{row['toggles']:6.3f}")
    shown = rows[:SHOWN]
    shown_duty = [row for row in shown if row["duty"] is not None]
    lines.append("")
    lines.append(f"the {len(shown)} groups draw {sum(row['chip'] for row in shown):.3f} mW at chip level, "
                 f"of which {sum(row['clock'] * row['copies'] for row in shown):.3f} mW on the flops' clock pins")
    if shown_duty:
        weighted = sum(row["duty"] * row["chip"] for row in shown_duty) / sum(row["chip"] for row in shown_duty)
        lines.append(f"their power-weighted duty is {weighted:.3f}")
    measured = [row for row in rows if row["duty"] is not None]
    for level in sorted({row["level"] for row in measured}):
        pins = sum(row["clock"] * row["copies"] for row in measured if row["level"] == level)
        held = sum(row["clock"] * row["copies"] * held_share(row) for row in measured if row["level"] == level)
        lines.append(f"{level}: flop clock pins {pins:.3f} mW at chip level, {held:.3f} mW of it at clocked edges "
                     "where the register holds")
    lines.append(f"groups without a signal in the dump: {len(missing)} of {len(rows)}"
                 + (f" ({sum(entry['flops'] for entry in missing)} flops, e.g. "
                    + ", ".join(entry['register'] for entry in missing[:4]) + ")" if missing else ""))
    lines.append("")
    lines.append(f"{'valid':64s} {'bits':>4s} {'high':>6s}")
    for code, (name, width) in sorted(valids.items(), key=lambda item: item[1][0]):
        lines.append(f"{name[:64]:64s} {width:4d} {high[code] / (width * edges):6.3f}")
    status = "PASS" if edges and not [row for row in shown if row["duty"] is None] else "FAIL"
    lines.append("")
    lines.append(f"enable_duty: {status} {len(rows) - len(missing)} of {len(rows)} groups measured, "
                 f"{len(valids)} valids")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    with open(build_dir / "enable_duty.tsv", "w") as handle:
        handle.write("level\tunit\tregister\tflops\tpower_mw\tchip_mw\tduty\tqn_toggles_per_cycle\n")
        for row in rows:
            duty = f"{row['duty']:.6f}" if row["duty"] is not None else "none"
            handle.write(f"{row['level']}\t{row['unit']}\t{row['register']}\t{row['flops']}\t{row['power']:.6f}\t"
                         f"{row['chip']:.6f}\t{duty}\t{row['toggles']:.6f}\n")
    print("\n".join(lines[:8 + min(SHOWN, 10)]))
    print(lines[-1] + f", table in {arguments.out}")
    if status != "PASS":
        fail("a group among those shown has no signal in the dump")


if __name__ == "__main__":
    main()

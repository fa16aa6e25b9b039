#!/usr/bin/env python3
"""Equivalence of a netlist with its RTL, by gatesyn ref and eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def refuse(message):
    """Stop on an input that can't be used: exit 2, never the 1 of a difference."""
    print(message, file=sys.stderr)
    sys.exit(2)


def strip_ports(text, ports):
    """The netlist with these output ports made inner wires."""
    for port in ports:
        text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            refuse(f"equivalence: no output {port} in the netlist")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            refuse(f"equivalence: {port} is not in the module header")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    return text


def swap_master(text, instance, master):
    """The netlist with one instance's cell changed to another of the same pins."""
    escaped = "\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance
    text, count = re.subn(rf"^(\s*)\w+(\s+){re.escape(escaped)}",
                          lambda found: found.group(1) + master + found.group(2) + escaped, text, count=1, flags=re.M)
    if count != 1:
        refuse(f"equivalence: no instance {instance} in the netlist")
    print(f"equivalence: {instance} made a {master} in the netlist's copy")
    return text


def run(command, log):
    print(f"equivalence: {command[0]} {command[1]}, log in {log}")
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="working folder, made anew")
    parser.add_argument("--hints", help="stages folder of the synthesis")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=0 or NAME=1, an input held")
    parser.add_argument("--drop-output", action="append", default=[], help="an output left out of both")
    parser.add_argument("--swap-master", help="INSTANCE=MASTER: the netlist's copy with one cell's master changed, "
                        "for the copy that the check must fail on")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)

    # reference of the RTL, without the dropped outputs
    command = ["gatesyn", "ref", "--threads", str(args.threads), "--top", args.top]
    for lib in args.libs:
        command += ["--lib", lib]
    for port in args.drop_output:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "reference.v")] + args.rtl
    if run(command, os.path.join(folder, "reference.log")) != 0:
        print("equivalence: FAIL, the reference could not be written")
        return 2

    # netlist without the dropped outputs
    with open(args.netlist) as handle:
        text = handle.read()
    text = strip_ports(text, args.drop_output)
    if args.swap_master:
        text = swap_master(text, *args.swap_master.split("=", 1))
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)

    hints = []
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # job file
    boxes = ["in/reference.v.boxes"] if os.path.exists(os.path.join(inputs, "reference.v.boxes")) else []
    held = ", ".join(word.replace("=", ": ") for word in args.hold)
    lines = [
        "input_paths:",
        f"  - {['in/reference.v'] + boxes}",
        f"  - {['in/netlist.v'] + boxes}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {[os.path.realpath(lib) for lib in args.libs]}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {args.clock}",
    ]
    # With several clocks the checker's control rule refuses the design
    # (a gate of cells counts as a clock of its own), so it is turned off:
    # glitches on clocks and resets are then not looked for, and the pass
    # line says so.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    lines += [
        f"constants: {{{held}}}",
        f"hints: {hints}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # proof; only exit 0 passes
    print(f"equivalence: eqcheck on {args.netlist}, log in {folder}/eqcheck.log")
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode
    print(f"equivalence: {'PASS' if code == 0 else 'FAIL'} (eqcheck exit {code})")
    # 0 proved equal, 1 proved different, 2 for every other end
    return {0: 0, 1: 1}.get(code, 2)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is never the 1 of a proved difference
        print(f"equivalence: FAIL, the script stopped: {error!r}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
"""Equivalence of changed RTL modules with a release, by gatesyn and eqcheck."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equivalence import strip_ports  # noqa: E402

CLOCKS = ("clk", "clk_core", "clk_cfg")
TIE_LOW = "TIELOx1_ASAP7_75t_R"


class Failed(Exception):
    pass


def modules_of(text):
    """Each module's name and its text, comments included."""
    found = {}
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def ports_of(text):
    header = text[:text.index(");")]
    inputs = re.findall(r"\binput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header)
    outputs = re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header)
    return inputs, outputs


def snapshot(args, folder):
    """The commit's and the tree's RTL, each in a folder of its own."""
    old_root = os.path.join(folder, "old")
    new_root = os.path.join(folder, "new")
    for root in (old_root, new_root):
        shutil.rmtree(root, ignore_errors=True)
        os.makedirs(root)
    archive = subprocess.run(["git", "-C", args.repo, "archive", args.commit, "rtl"], capture_output=True)
    if archive.returncode != 0:
        raise SystemExit(f"rtl_equivalence: git archive {args.commit} failed")
    subprocess.run(["tar", "-x", "-C", old_root], input=archive.stdout, check=True)
    shutil.copytree(os.path.join(args.tree, "rtl"), os.path.join(new_root, "rtl"))
    return old_root, new_root


def read_tree(root):
    modules = {}
    for path in sorted(os.listdir(os.path.join(root, "rtl"))):
        for name in sorted(os.listdir(os.path.join(root, "rtl", path))):
            if not name.endswith(".sv"):
                continue
            relative = os.path.join("rtl", path, name)
            with open(os.path.join(root, relative)) as handle:
                for module, text in modules_of(handle.read()).items():
                    modules[module] = (relative, text)
    return modules


def sources(root, relative):
    """The package, the common modules and the module's own folder."""
    group = os.path.dirname(relative)
    files = ["rtl/pkg/egc_pkg.sv"]
    for folder in sorted({"rtl/common", group}):
        files += [os.path.join(folder, name) for name in sorted(os.listdir(os.path.join(root, folder)))
                  if name.endswith(".sv")]
    # the top takes the tile as a box, which needs its declaration
    if group == "rtl/top":
        files.append("rtl/tile/egc_tile.sv")
    return [os.path.join(root, name) for name in files]


def tie_inputs(text, ports):
    """The netlist with these inputs made wires at 0."""
    for port in ports:
        found = re.search(rf"\binput(\s*\[(\d+):(\d+)\])?\s+{re.escape(port)}\s*;", text)
        if not found:
            raise Failed(f"no input {port} in the netlist")
        # the checker reads no literals, so each bit gets a tie cell
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(1) else 1
        bits = [f"{port}[{bit}]" for bit in range(width)] if found.group(1) else [port]
        ties = "".join(f"\n  {TIE_LOW} tie_{port}_{number} (\n    .L({bit})\n  );"
                       for number, bit in enumerate(bits))
        text = text[:found.start()] + f"wire{found.group(1) or ''} {port};" + ties + text[found.end():]
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    return text


def run(command, log, env=None, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode


def first_difference(folder):
    """The first differing output and frame of the checker's report."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return "no report"
    with open(path) as handle:
        report = json.load(handle)
    differences = report.get("comparison", {}).get("differences") or []
    if not differences:
        return f"not named, the checker gives: {report.get('why', 'no reason')}"
    first = differences[0]
    return f"{first['golden']} in frame {first['frames']}"


def prove(args, module, top):
    folder = os.path.join(args.folder, top)
    shutil.rmtree(folder, ignore_errors=True)
    inputs_folder = os.path.join(folder, "in")
    os.makedirs(inputs_folder)
    if top not in args.new_modules or top not in args.old_modules:
        raise Failed(f"no source of both holds module {top}")
    old_relative, old_text = args.old_modules[top]
    new_relative, new_text = args.new_modules[top]
    old_inputs, old_outputs = ports_of(old_text)
    new_inputs, new_outputs = ports_of(new_text)
    old_files = sources(args.old_root, old_relative)
    new_files = sources(args.new_root, new_relative)
    boxes = [box for box in args.blackbox if box != top]

    # reference of the release's module
    print(f"{module}: reference of {top} at {args.commit}", flush=True)
    command = ["gatesyn", "ref", "--threads", str(args.threads), "--top", top]
    for lib in args.libs + args.macro_libs:
        command += ["--lib", lib]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["-o", os.path.join(inputs_folder, "reference.v")] + old_files
    if run(command, os.path.join(folder, "reference.log")) != 0:
        raise Failed(f"gatesyn ref failed, see {folder}/reference.log")

    # synthesis of both, the release's only to see that it still synthesizes
    netlists = {}
    for side, files in (("old", old_files), ("new", new_files)):
        print(f"{module}: synthesis of the {side} {top}", flush=True)
        clock = next((name for name in CLOCKS if name in (old_inputs if side == "old" else new_inputs)), "clk")
        sdc = os.path.join(folder, f"{side}_clock.sdc")
        with open(sdc, "w") as handle:
            handle.write(f"create_clock -name {clock} -period {args.period} [get_ports {clock}]\n")
        out = os.path.join(folder, f"{side}_netlist.v")
        env = dict(os.environ, SYNTH_TOP=top, SYNTH_RTL=" ".join(files), SYNTH_SDC=sdc,
                   SYNTH_LIBS=" ".join(args.synth_libs), SYNTH_MACRO_LIBS=" ".join(args.macro_libs) or "none",
                   SYNTH_DONT_USE=args.dont_use, SYNTH_BLACKBOXES=" ".join(boxes) or "none",
                   SYNTH_CLOCK_GATE=args.clock_gate, SYNTH_CLOCK_GATE_MIN_BITS=str(args.clock_gate_bits[0]),
                   SYNTH_CLOCK_GATE_MAX_BITS=str(args.clock_gate_bits[1]),
                   SYNTH_THREADS=str(args.threads), SYNTH_REPORTS=os.path.join(folder, f"{side}_reports"),
                   SYNTH_STAGES=os.path.join(inputs_folder, "stages") if side == "new" else "none",
                   SYNTH_OUT=out)
        if run(["gatesyn", args.synth_script], os.path.join(folder, f"{side}_synth.log"), env) != 0:
            raise Failed(f"synthesis of the {side} {top} failed, see {folder}/{side}_synth.log")
        netlists[side] = out

    # New outputs have no counterpart in the release and are left out. New
    # inputs are tied to 0, which holds scan_en low as the constants do.
    added_outputs = [port for port in new_outputs if port not in old_outputs]
    added_inputs = [port for port in new_inputs if port not in old_inputs]
    unknown = [port for port in added_inputs if port != "scan_en"]
    if unknown or [port for port in old_inputs + old_outputs if port not in new_inputs + new_outputs]:
        raise Failed(f"the ports of {top} changed beyond scan_en and new outputs")
    with open(netlists["new"]) as handle:
        text = handle.read()
    text = tie_inputs(strip_ports(text, added_outputs), added_inputs)
    with open(os.path.join(inputs_folder, "netlist.v"), "w") as handle:
        handle.write(text)

    # job file, after the module's reset
    box_file = ["in/reference.v.boxes"] if os.path.exists(os.path.join(inputs_folder, "reference.v.boxes")) else []
    clocks = [name for name in CLOCKS if name in old_inputs]
    held = "{scan_en: 0}" if "scan_en" in old_inputs else "{}"
    lines = [
        "input_paths:",
        f"  - {['in/reference.v'] + box_file}",
        f"  - {['in/netlist.v'] + box_file}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {[os.path.realpath(lib) for lib in args.libs + args.macro_libs]}",
    ]
    if "rst" in old_inputs:
        lines += ["mode: reset", "reset: {rst: 1}", "reset_cycles: 1"]
    elif "rst_west" in old_inputs:
        # the tile registers its reset once before every module sees it
        lines += ["mode: reset", "reset: {rst_west: 1}", "reset_cycles: 2"]
    elif "rst_core_n" in old_inputs or "rst_cfg_n" in old_inputs:
        # Both resets pass a two-stage synchronizer and a register before
        # the units see them, and the top passes rst_west along its rows.
        low = {name: 0 for name in ("rst_core_n", "rst_cfg_n") if name in old_inputs}
        lines += ["mode: reset", "reset: {" + ", ".join(f"{name}: 0" for name in low) + "}",
                  f"reset_cycles: {args.reset_cycles}"]
    else:
        lines += ["mode: replace"]
    if len(clocks) > 1:
        lines += ["control_rule: off"]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_enables",
        f"clock: {clocks}",
        f"constants: {held}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "trace_vcd: difference.vcd",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # proof; only exit 0 is equal
    print(f"{module}: eqcheck at {top}, log in {folder}/eqcheck.log", flush=True)
    start = time.time()
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), cwd=folder)
    seconds = time.time() - start
    if code == 0:
        return "proved equal", f"at {top}, {seconds:.0f} s"
    if code == 1:
        return "not equal", f"at {top}, first difference {first_difference(folder)}"
    if code == 2:
        return "undecided", f"at {top}, no answer after {seconds:.0f} s"
    raise Failed(f"eqcheck exit {code} at {top}, see {folder}/eqcheck.out")


def attempt(args, module, top):
    try:
        verdict, detail = prove(args, module, top)
    except Failed as reason:
        verdict, detail = "failed", str(reason)
    print(f"{module}: {verdict}, {detail}", flush=True)
    return module, verdict, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default="a5e989a", help="release to compare with")
    parser.add_argument("--repo", default=".", help="repository that holds the commit")
    parser.add_argument("--tree", default=".", help="work tree whose rtl folder is compared")
    parser.add_argument("--folder", required=True, help="working folder, outside the repository")
    parser.add_argument("--module", action="append", default=[], help="prove these changed modules alone")
    parser.add_argument("--context", help="prove at this enclosing module instead")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the reference and the proof")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--synth-libs", nargs="+", required=True)
    parser.add_argument("--synth-script", default="tools/synth.tcl")
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--clock-gate-bits", nargs=2, type=int, default=[4, 32])
    parser.add_argument("--blackbox", action="append", default=["egc_tile"],
                        help="modules taken as boxes above their own level")
    parser.add_argument("--reset-cycles", type=int, default=4, help="ticks of a synchronized reset")
    parser.add_argument("--period", default="892.85", help="ps")
    parser.add_argument("--wall", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--threads", type=int, default=2, help="threads of each proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs side by side")
    args = parser.parse_args()
    args.folder = os.path.realpath(args.folder)
    args.synth_script = os.path.realpath(args.synth_script)
    args.repo = os.path.realpath(args.repo)
    args.tree = os.path.realpath(args.tree)
    for tool in ("gatesyn", "eqcheck"):
        if not shutil.which(tool):
            print(f"rtl_equivalence: FAIL, {tool} is not on PATH")
            return 1

    # modules whose source differs from the release's
    os.makedirs(args.folder, exist_ok=True)
    args.old_root, args.new_root = snapshot(args, args.folder)
    args.old_modules = read_tree(args.old_root)
    args.new_modules = read_tree(args.new_root)
    added = sorted(set(args.new_modules) - set(args.old_modules))
    changed = sorted(name for name in args.new_modules
                     if name in args.old_modules and args.new_modules[name][1] != args.old_modules[name][1])
    if added:
        print(f"rtl_equivalence: new modules without a release counterpart: {' '.join(added)}")
    if args.module:
        missing = [name for name in args.module if name not in changed]
        if missing:
            print(f"rtl_equivalence: FAIL, not changed since {args.commit}: {' '.join(missing)}")
            return 1
        changed = [name for name in changed if name in args.module]
    if not changed:
        print(f"rtl_equivalence: FAIL, no module differs from {args.commit}")
        return 1
    where = f" at {args.context}" if args.context else ""
    print(f"rtl_equivalence: {len(changed)} modules differ from {args.commit}, proved{where} "
          f"with {args.jobs} x {args.threads} threads and {args.wall} s each", flush=True)

    # proofs, a few side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if args.context:
            # one proof at the enclosing module stands for all the modules given
            results = [attempt(args, "+".join(changed), args.context)]
        else:
            results = list(pool.map(lambda name: attempt(args, name, name), changed))

    # one line a module
    print("rtl_equivalence: results")
    for module, verdict, detail in results:
        print(f"  {module:<24} {verdict:<13} {detail}")
    proved = sum(1 for result in results if result[1] == "proved equal")
    print(f"rtl_equivalence: {proved} of {len(results)} proved equal")
    with open(os.path.join(args.folder, "results.json"), "w") as handle:
        json.dump([dict(module=m, verdict=v, detail=d) for m, v, d in results], handle, indent=1)
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants, by gatesyn and eqcheck."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys

# The sign-off check names a change at Yosys's cells of the RTL. Each entry
# writes the same change into the module's source: the file and line of the
# place, a pattern that the change text must match, and text replacements
# that must each apply exactly once.
EDITS = [
    {
        "file": "rtl/tile/egc_tile_pass1_link.sv", "line": 135,
        "change": r"u_link\.gap\[0\] inverted in 'gap <= gap \+ 4'd1;', .*\$mux, pin A, bit 0 of 4",
        "replace": [("      else if (gap != 4'hf)\n        gap <= gap + 4'd1;\n",
                     "      else if (gap != 4'hf)\n        gap <= gap + 4'd1;\n      else\n        gap <= gap ^ 4'd1;\n")],
    },
    {
        "file": "rtl/tile/egc_tile_pass1_link.sv", "line": 137,
        "change": r"'end_count != 2'd0' stuck at 0, in the logic of \S*u_link\.waiting_valid$",
        "replace": [("        waiting_valid <= (end_count != 2'd0);", "        waiting_valid <= 1'b0;")],
    },
    {
        # A flip-flop's output inverted: every reader sees the inverted bit,
        # the hold path of its input multiplexer too.
        "file": "rtl/tile/egc_tile_pass1_fit.sv", "line": 219,
        "change": r"u_fit\.early_run\[0\] inverted \(Yosys's \$dff, pin Q, bit 0 of 2\)",
        "replace": [("  logic [1:0]           early_run;\n",
                     "  logic [1:0]           early_run;\n  logic [1:0]           early_run_seen;\n"
                     "  assign early_run_seen = early_run ^ 2'b01;\n"),
                    ("      early_run <= run;\n    end\n",
                     "      early_run <= run;\n    end else begin\n      early_run <= early_run_seen;\n    end\n"),
                    ("late_run <= early_run;", "late_run <= early_run_seen;")],
    },
    {
        "file": "rtl/tile/egc_tile_pass1_fit.sv", "line": 220,
        "change": r"step\[6\] inverted as the condition of 'if \(step\[6\]\) begin', in the logic of \S*u_fit\.early_run$",
        "replace": [("      early_run <= run;\n", ""),
                    ("    if (step[16]) begin\n",
                     "    if (!step[6]) begin\n      early_run <= run;\n    end\n    if (step[16]) begin\n")],
    },
    {
        # The result of the whole if statement is inverted, its hold path too.
        "file": "rtl/tile/egc_tile_pass1_fit.sv", "line": 212,
        "change": r"the value after 'if \(step\[24\]\) begin' inverted, in the logic of \S*u_fit\.dydz_hold_ok$",
        "replace": [("      dydz_hold_ok <= dydz_ok;\n    end\n  end\n",
                     "      dydz_hold_ok <= !dydz_ok;\n    end else begin\n      dydz_hold_ok <= !dydz_hold_ok;\n"
                     "    end\n  end\n")],
    },
    {
        "file": "rtl/tile/egc_tile_pass1_fit.sv", "line": 212,
        "change": r"step\[24\] stuck at 1 as the condition of 'if \(step\[24\]\) begin', in the logic of \S*u_fit\.dydz_hold$",
        "replace": [("      dydz_hold <= dydz_value;\n", ""),
                    ("    if (step[24]) begin\n", "    dydz_hold <= dydz_value;\n    if (step[24]) begin\n")],
    },
    {
        # The value is that of the whole insert branch, the word passed on too.
        "file": "rtl/tile/egc_tile_output.sv", "line": 57,
        "change": r"bit 128 of the value after 'end else if \(insert\) begin' stuck at 1",
        "replace": [("      clus_next[CLUS_WORD_LSB +: WORD_W] = word;\n    end\n",
                     "      clus_next[CLUS_WORD_LSB +: WORD_W] = word;\n    end\n"
                     "    if (!token_held)\n      clus_next[128] = 1'b1;\n")],
    },
    {
        # The change text does not name the slot; the mutated netlist of the
        # tile's draw puts it at the comparator of slot 3.
        "file": "rtl/tile/egc_tile_pass1_axes.sv", "line": 27,
        "change": r"u_axes\.write_run\[1\] stuck at 1 in 'write_run == 2'\(i\)'",
        "replace": [("assign slot_load[i] = seed | (write & (write_run == 2'(i)));",
                     "assign slot_load[i] = seed | (write & ((i == 3 ? {1'b1, write_run[0]} : write_run) == 2'(i)));")],
    },
    {
        "file": "rtl/tile/egc_tile_pass2.sv", "line": 200,
        "change": r"'pending_fresh && !slope_load' inverted, in the logic of \S*u_pass2\.pending_fresh$",
        "replace": [("pending_fresh <= final_valid || (pending_fresh && !slope_load);",
                     "pending_fresh <= final_valid || !(pending_fresh && !slope_load);")],
    },
    {
        "file": "rtl/tile/egc_tile_pass2.sv", "line": 359,
        "change": r"u_output\.word_done inverted$",
        "replace": [("assign word_done = last_s[7] && active_valid;", "assign word_done = !(last_s[7] && active_valid);")],
    },
    {
        # The enable's reduction is shared by contribution_s7 and counted_s7.
        "file": "rtl/tile/egc_tile_pass2.sv", "line": 376,
        "change": r"bit 0 of 'close_s\[6\]' stuck at 1 in '\|close_s\[6\]', in the logic of \S*u_pass2\.contribution_s7 ",
        "replace": [("if (rst || (|close_s[6]) || closed_s7) begin",
                     "if (rst || (|{close_s[6][1], 1'b1}) || closed_s7) begin")],
    },
    {
        "file": "rtl/top/egc_replay.sv", "line": 472,
        "change": r"u_replay\.token_wait_q\[1\] inverted \(Yosys's \$dff, pin Q, bit 1 of 4\)",
        "replace": [("  logic [TOKEN_W-1:0]  token_wait_q;\n",
                     "  logic [TOKEN_W-1:0]  token_wait_q;\n  logic [TOKEN_W-1:0]  token_wait_seen;\n"
                     "  assign token_wait_seen = token_wait_q ^ TOKEN_W'(2);\n"),
                    ("token_valid <= token_pending_q & (token_wait_q == '0);",
                     "token_valid <= token_pending_q & (token_wait_seen == '0);"),
                    ("        token_pending_q <= token_wait_q != '0;\n"
                     "        token_wait_q <= token_wait_q - TOKEN_W'(token_wait_q != '0);\n      end\n",
                     "        token_pending_q <= token_wait_seen != '0;\n"
                     "        token_wait_q <= token_wait_seen - TOKEN_W'(token_wait_seen != '0);\n"
                     "      end else begin\n        token_wait_q <= token_wait_seen;\n      end\n")],
    },
]


class Skip(Exception):
    pass


def find_edit(path, line, change):
    for edit in EDITS:
        if edit["file"] == path and edit["line"] == line and re.search(edit["change"], change):
            return edit
    raise Skip("no RTL edit is known for this change")


def mutate(source, edit, target):
    with open(source) as handle:
        text = handle.read()
    for old, new in edit["replace"]:
        count = text.count(old)
        if count != 1:
            raise Skip(f"the edit matches {count} places of {source}, not one")
        text = text.replace(old, new)
    with open(target, "w") as handle:
        handle.write(text)


def module_ports(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^module\s+(\w+)", text, re.M)
    if not found:
        return None, []
    name = found.group(1)
    header = text[:text.index(");")]
    inputs = re.findall(r"\binput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    return name, inputs


def run(command, log, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode


def prove(args, number, path, line, change):
    edit = find_edit(path, line, change)
    module, inputs = module_ports(path)
    if not module:
        raise Skip(f"{path} holds no module")

    # an enclosing module, which gives the mutated one its inputs
    if args.context:
        for name in args.rtl:
            if module_ports(name)[0] == args.context:
                module, inputs = module_ports(name)
                break
        else:
            raise Skip(f"no source holds module {args.context}")
    folder = os.path.join(os.path.realpath(args.folder), str(number))
    shutil.rmtree(folder, ignore_errors=True)
    inputs_folder = os.path.join(folder, "in")
    os.makedirs(inputs_folder)

    # mutated copy of the module's source
    mutated = os.path.join(folder, os.path.basename(path))
    mutate(path, edit, mutated)
    sources = [mutated if os.path.normpath(name) == os.path.normpath(path) else name for name in args.rtl]
    if mutated not in sources:
        raise Skip(f"{path} is not among the RTL files")

    # reference of the original module
    print(f"mutant {number}: reference of {module}", flush=True)
    command = ["gatesyn", "ref", "--threads", str(args.threads), "--top", module]
    for lib in args.libs:
        command += ["--lib", lib]
    command += ["-o", os.path.join(inputs_folder, "reference.v")] + args.rtl
    if run(command, os.path.join(folder, "reference.log")) != 0:
        raise Skip(f"gatesyn ref failed, see {folder}/reference.log")

    # synthesis of the mutated copy
    print(f"mutant {number}: synthesis of the mutated {module}", flush=True)
    clock = "clk_core" if "clk_core" in inputs else "clk"
    sdc = os.path.join(folder, "clock.sdc")
    with open(sdc, "w") as handle:
        handle.write(f"create_clock -name {clock} -period {args.period} [get_ports {clock}]\n")
    env = dict(os.environ, SYNTH_TOP=module, SYNTH_RTL=" ".join(sources), SYNTH_SDC=sdc,
               SYNTH_LIBS=" ".join(args.synth_libs), SYNTH_DONT_USE=args.dont_use,
               SYNTH_THREADS=str(args.threads), SYNTH_REPORTS=os.path.join(folder, "reports"),
               SYNTH_STAGES=os.path.join(inputs_folder, "stages"),
               SYNTH_OUT=os.path.join(inputs_folder, "netlist.v"))
    if run(["gatesyn", "tools/synth.tcl"], os.path.join(folder, "synth.log"), env) != 0:
        raise Skip(f"synthesis failed, see {folder}/synth.log")

    # job file; after a reset where the module has one
    boxes = ["in/reference.v.boxes"] if os.path.exists(os.path.join(inputs_folder, "reference.v.boxes")) else []
    held = "{scan_en: 0}" if "scan_en" in inputs else "{}"
    lines = [
        "input_paths:",
        f"  - {['in/reference.v'] + boxes}",
        f"  - {['in/netlist.v'] + boxes}",
        f"verilog_design1_top: '{module}'",
        f"verilog_design2_top: '{module}'",
        f"liberty_files: {[os.path.realpath(lib) for lib in args.libs]}",
    ]
    if "rst" in inputs:
        lines += ["mode: reset", "reset: {rst: 1}", "reset_cycles: 1"]
    elif "rst_west" in inputs:
        # the tile registers its reset once before every module sees it
        lines += ["mode: reset", "reset: {rst_west: 1}", "reset_cycles: 2"]
    else:
        lines += ["mode: replace"]
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{clock}']",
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
    print(f"mutant {number}: eqcheck, log in {folder}/eqcheck.log", flush=True)
    with open(os.path.join(folder, "eqcheck.out"), "w") as handle:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    return module, code, folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="mutants.csv of a sign-off mutants run")
    parser.add_argument("--design", required=True, help="design file of the level, for its sources")
    parser.add_argument("--folder", required=True, help="working folder, outside the repository")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the reference and the proof")
    parser.add_argument("--synth-libs", nargs="+", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--mutant", type=int, action="append", default=[],
                        help="prove these rows whatever their verdict, instead of the survivors")
    parser.add_argument("--context", help="prove at this enclosing module instead")
    parser.add_argument("--period", default="892.85", help="ps")
    parser.add_argument("--wall", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    with open(args.design) as handle:
        args.rtl = json.load(handle)["files"]

    # read the survivors
    with open(args.csv) as handle:
        rows = list(csv.DictReader(handle))
    if args.mutant:
        rows = [row for row in rows if int(row["number"]) in args.mutant]
    else:
        rows = [row for row in rows if row["verdict"] == "survived"]
    if not rows:
        print(f"mutant_proofs: no mutant to prove in {args.csv}")
        return 1
    print(f"mutant_proofs: {len(rows)} mutants from {args.csv}", flush=True)

    words = {0: "proved equal", 1: "not equal", 2: "undecided"}
    results = []
    for row in rows:
        number, change = row["number"], row["change"]
        place = re.match(r"(\S+\.sv):(\d+): (.*)", change)
        try:
            if not place:
                raise Skip("the change names no source line")
            module, code, folder = prove(args, number, place.group(1), int(place.group(2)), place.group(3))
            verdict = words.get(code, f"no answer (eqcheck exit {code})")
            results.append((number, row["draw"], verdict, f"{module}, eqcheck exit {code}, {folder}"))
        except Skip as reason:
            results.append((number, row["draw"], "not run", str(reason)))
        print(f"mutant {number}: {results[-1][2]}", flush=True)

    # one line a mutant
    print("mutant_proofs: results")
    for number, draw, verdict, detail in results:
        print(f"  {number:>4} {draw:<8} {verdict:<13} {detail}")
    proved = sum(1 for result in results if result[2] == "proved equal")
    print(f"mutant_proofs: {proved} of {len(results)} proved equal")
    return 0 if proved == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

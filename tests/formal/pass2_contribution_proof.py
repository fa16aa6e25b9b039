#!/usr/bin/env python3
"""Prove the invariant behind the clock enable of pass 2's contribution_s7.

In egc_tile_pass2, contribution_s7 and counted_s7 load only when rst, a close
in stage 6 (close_s[6]) or a close in the cycle before (closed_s7) is high.
The enable rests on two facts, which this script proves by induction with
SymbiYosys on a copy of the module:

  1. Without a close in stage 6, contribution and counted are zero.
  2. From the cycle after the first reset on, contribution_s7 and
     counted_s7 are zero whenever closed_s7 is low.

Together they mean that a register that loaded in every cycle would hold
the same value in every cycle: where the enable is low, the held value is
zero (fact 2) and the value on offer is zero too (fact 1). Both facts rest
only on the logic of these registers and on close_s[6] and excess_s6, so
they hold whatever the module's other registers hold. The copy gives the
kit's clock gate cell a model that passes the clock, so that the proof runs
on one clock; the gated registers then load in every cycle, which the two
facts do not depend on.

--bad proves a false claim instead (that contribution_s7 is zero while
closed_s7 is high), which must fail.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCES = ["rtl/pkg/egc_pkg.sv", "rtl/common/egc_clock_gate.sv", "rtl/tile/egc_tile_pass2_cell.sv",
           "rtl/tile/egc_tile_pass2.sv"]

CLOCK_GATE_MODEL = """// model of the clock gate cell for this proof only: it passes the clock
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK;
endmodule
"""

CLAIMS = """
  // proof of the enable of contribution_s7 and counted_s7
  logic proof_started = 1'b0;
  always_ff @(posedge clk) proof_started <= 1'b1;
  always_comb begin
    if (!proof_started) assume (rst);
    if (close_s[6] == '0) assert (contribution == '0 && counted == '0);
    if (proof_started && !closed_s7) assert (contribution_s7 == '0 && counted_s7 == '0);
  end
"""

BAD_CLAIM = """
  // a false claim, which the proof must refute
  logic proof_started = 1'b0;
  always_ff @(posedge clk) proof_started <= 1'b1;
  always_comb begin
    if (!proof_started) assume (rst);
    if (proof_started && closed_s7) assert (contribution_s7 == '0);
  end
"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang --top egc_tile_pass2 egc_pkg.sv icg_model.sv egc_clock_gate.sv egc_tile_pass2_cell.sv egc_tile_pass2.sv
prep -flatten -top egc_tile_pass2

[files]
{files}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, type=Path, help="working folder, outside the repository")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--bad", action="store_true", help="prove the false claim, which must fail")
    args = parser.parse_args()

    folder = args.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # copies of the sources, the claims put in before the module's end
    for name in SOURCES:
        text = (ROOT / name).read_text()
        if name.endswith("egc_tile_pass2.sv"):
            ends = [match.start() for match in re.finditer(r"^endmodule\b", text, re.M)]
            if len(ends) != 1:
                print(f"pass2-proof: FAIL, {name} holds {len(ends)} module ends, not one")
                return 1
            for needed in ("contribution_s7 <=", "counted_s7 <=", "closed_s7 <= |close_s[6];"):
                if needed not in text:
                    print(f"pass2-proof: FAIL, {name} no longer holds '{needed}'")
                    return 1
            text = text[:ends[0]] + (BAD_CLAIM if args.bad else CLAIMS) + text[ends[0]:]
        (folder / Path(name).name).write_text(text)
    (folder / "icg_model.sv").write_text(CLOCK_GATE_MODEL)
    files = "\n".join(str(folder / name) for name in
                      ["egc_pkg.sv", "icg_model.sv", "egc_clock_gate.sv",
                                   "egc_tile_pass2_cell.sv", "egc_tile_pass2.sv"])
    (folder / "proof.sby").write_text(SBY.format(depth=args.depth, files=files))

    # run the proof; only a PASS line passes
    log = folder / "sby.log"
    with open(log, "w") as handle:
        code = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    status = [line for line in lines if re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", line)]
    verdict = re.search(r"DONE \((\w+)", status[-1]).group(1) if status else "no verdict"
    claim = "the false claim" if args.bad else "the enable's invariant"
    print(f"pass2-proof: {claim}: {verdict} (sby exit {code}), log in {log}")
    if verdict == "PASS" and code == 0:
        return 0
    for line in lines:
        if "Assert failed" in line or "ERROR" in line:
            print(f"pass2-proof: {line.strip()}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

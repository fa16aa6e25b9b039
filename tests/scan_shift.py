#!/usr/bin/env python3
# Scan shift check of a stitched netlist

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
TESTBENCH = ROOT / "tb" / "egc_scan_tb.sv"
HAND_MODELS = [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.X | re.S)

started = time.monotonic()


def say(text):
    print(f"scan: [{time.monotonic() - started:7.1f} s] {text}", flush=True)


class CheckError(Exception):
    pass


def run_tool(command, log, limit_s, env=None):
    """Run a tool with its output in log; a missing tool or a time-out is an error."""
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                  timeout=limit_s).returncode
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} took longer than {limit_s} s, see {log}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> direction
        self.widths = {}      # signal name -> (msb, lsb)
        self.instances = []   # (cell, instance name, {pin: [bits, msb first]})
        self.assigns = []     # (left bits, right bits)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]):
            kind, value = "name", value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.at = 0

    def peek(self, ahead=0):
        if self.at + ahead < len(self.tokens):
            return self.tokens[self.at + ahead]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise CheckError(f"expected '{value}' but found '{token[1]}' at token {self.at}")
        self.at += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise CheckError(f"no '{value}' before the end of the file")
            self.at += 1
        self.take(value)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.at += 1
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.skip_to(";")
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"module {module.name}: can't read '{word}' at token {self.at}")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take()[1] == ";":
                break

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] == ".":
            self.take()
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            size, _, digits = value.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
            width = int(size) if size else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        if kind == "escaped":
            return [value]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.whole(module, value)

    @staticmethod
    def whole(module, name):
        if name not in module.widths:
            return [name]
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def port_bits(module, port):
    return Parser.whole(module, port)


def read_modules(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def model_directions(paths):
    directions = {}
    declared = re.compile(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
    for path in paths:
        for chunk in re.split(r"\bmodule\s+", Path(path).read_text())[1:]:
            name = re.match(r"[A-Za-z_]\w*", chunk).group()
            body = chunk.split("endmodule")[0]
            directions[name] = {pin: kind for kind, pin in declared.findall(body)}
    return directions


class Design:
    """Drivers of every net bit, by module, and the chain tracer over the hierarchy."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = module.ports
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if self.direction(cell, pin, name) == "output":
                            port_bit = self.pin_bit(cell, pin, len(bits), index)
                            drivers.setdefault(bit, []).append((cell, name, port_bit))
            for left, right in module.assigns:
                for bit, source in zip(left, right):
                    drivers.setdefault(bit, []).append(("assign", source, None))
            self.drivers[module.name] = drivers

    def direction(self, cell, pin, instance):
        if cell not in self.directions:
            raise CheckError(f"no model of {cell} (instance {instance})")
        if pin not in self.directions[cell]:
            raise CheckError(f"{cell} has no pin {pin} (instance {instance})")
        return self.directions[cell][pin]

    def pin_bit(self, cell, pin, width, index):
        if cell in self.modules:
            return port_bits(self.modules[cell], pin)[index]
        return pin if width == 1 else f"{pin}[{width - 1 - index}]"

    def flop_count(self, module_name):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.flop_count(cell)
            elif cell.startswith(("SDF", "DFF", "DHL", "DLL")):
                count += 1
        return count

    def trace(self, module_name, bit, scope, visited):
        """Walk back from an output bit to an input port; returns (flops, inversions, input bit)."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        connections = {name: pins for _, name, pins in module.instances}
        flops = inversions = 0
        net = bit
        for _ in range(4 * len(module.instances) + 4):
            base = net.split("[")[0]
            if module.ports.get(base) == "input" or module.ports.get(net) == "input":
                return flops, inversions, net
            found = drivers.get(net, [])
            if len(found) != 1:
                raise CheckError(f"{scope}{net} has {len(found)} drivers")
            cell, name, pin = found[0]
            if cell == "assign":
                net = name
                continue
            where = f"{scope}{name}"
            if cell not in self.modules:
                if where in visited:
                    raise CheckError(f"chain passes {where} twice")
                visited.add(where)
            pins = connections[name]
            if cell in self.modules:
                inner = self.trace(cell, pin, f"{where}/", visited)
                flops += inner[0]
                inversions += inner[1]
                port = inner[2].split("[")[0]
                position = port_bits(self.modules[cell], port).index(inner[2])
                net = pins[port][position]
            elif cell.startswith("SDF") and pin in ("Q", "QN"):
                flops += 1
                inversions += pin == "QN"
                net = pins["SI"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            else:
                raise CheckError(f"reaches {cell} {where} pin {pin}, which is not on a chain")
            if net.startswith("1'b"):
                raise CheckError(f"{where} takes the constant {net}")
        raise CheckError(f"no end found from {scope}{bit}")


def chain_order(design, module_name, chain):
    """Flops of one chain in the top module, scan_in first, for the broken copy."""
    module = design.modules[module_name]
    connections = {name: (cell, pins) for cell, name, pins in module.instances}
    order = []
    net = f"scan_out[{chain}]"
    while module.ports.get(net.split("[")[0]) != "input":
        cell, name, pin = design.drivers[module_name][net][0]
        if cell == "assign":
            net = name
            continue
        cell, pins = connections[name]
        if cell.startswith("SDF"):
            order.append(name)
            net = pins["SI"][0]
        else:
            net = pins["A"][0]
    return list(reversed(order))


def break_chain(path, design, module_name, chain, pin):
    """Move the middle flop's SI onto its own D net, or tie its SE low, in the copy."""
    order = chain_order(design, module_name, chain)
    victim = order[len(order) // 2]
    pins = {name: pins for _, name, pins in design.modules[module_name].instances}[victim]
    if pin == "SI":
        net = pins["D"][0]
        replacement = net + " " if net.startswith("\\") else net
    else:
        net = replacement = "1'b0"
    head = r"(?<=\s)" + re.escape(victim) + (r"\s+" if victim.startswith("\\") else r"\s*")
    pattern = re.compile(r"(" + head + r"\((?:[^;])*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(3), path.read_text(), count=1)
    if count != 1:
        raise CheckError(f"can't find the {pin} pin of {victim}")
    path.write_text(text)
    return victim, len(order) // 2 + 1, net


def clock_gates(liberty, names):
    """Clock gate cells among names whose Liberty gives the same function and pins as ICGx1."""
    found = set()
    for lib in liberty:
        opener = gzip.open if str(lib).endswith(".gz") else open
        with opener(lib, "rt") as handle:
            text = handle.read()
        for name in names:
            at = text.find(f"cell ({name})")
            if at < 0:
                continue
            following = text.find("\n  cell (", at + 1)
            block = text[at:following if following > 0 else len(text)]
            if ("latch_posedge_precontrol" in block
                    and all(f"pin ({pin})" in block for pin in ("CLK", "ENA", "SE", "GCLK"))):
                found.add(name)
    return found


def write_models(liberty, netlist_modules, out_path, workdir):
    script = workdir / "models.ys"
    lines = [f"read_liberty -ignore_miss_func {lib}" for lib in liberty]
    lines.append(f"write_verilog -noattr {out_path}.cells")
    script.write_text("\n".join(lines) + "\n")
    log = workdir / "models.log"
    if run_tool(["yosys", "-q", "-s", str(script)], log, 600, env={**os.environ, "TMPDIR": "/tmp"}) != 0:
        raise CheckError(f"yosys failed on the Liberty files, see {log}")
    cells = Path(f"{out_path}.cells").read_text()
    known = set(model_directions([f"{out_path}.cells", *HAND_MODELS])) | set(netlist_modules)

    # Physical-only cells (taps, fillers) have no Liberty: give each an empty module when no
    # instance of it connects a pin. read_liberty skips clock gates, so a larger one from
    # repair or the clock tree becomes a wrapper of the ICGx1 model.
    empty = set()
    missing = set()
    for module in netlist_modules.values():
        for cell, name, pins in module.instances:
            if cell in known:
                continue
            if pins:
                missing.add(cell)
            else:
                empty.add(cell)
    gates = clock_gates(liberty, {cell for cell in missing if cell.startswith("ICG")})
    missing -= gates
    if missing:
        raise CheckError("no model of " + ", ".join(sorted(missing)))
    header = ("// Cell models generated by tests/scan_shift.py with Yosys read_liberty from\n"
              "// " + " ".join(Path(lib).name for lib in liberty) + "\n")
    wrappers = "".join(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                       f"  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n"
                       for cell in sorted(gates))
    out_path.write_text(header + "".join(f"module {cell};\nendmodule\n" for cell in sorted(empty)) + wrappers + cells)
    Path(f"{out_path}.cells").unlink()
    return sorted(empty), sorted(gates)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="egc_tile or egc_top")
    parser.add_argument("--netlist", required=True, action="append", help="netlist files, the top's first")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break-chain", type=int, help="first break this chain in the copy of the netlist")
    parser.add_argument("--break-pin", choices=("SI", "SE"), default="SI",
                        help="SI: move one SI pin onto its flop's D net; SE: tie one SE pin low")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # copy the netlists, which the flow may rewrite while this runs
    netlists = []
    for index, source in enumerate(args.netlist):
        if not Path(source).is_file():
            say(f"FAIL: no netlist {source}")
            return 1
        copy = build / f"netlist_{index}_{Path(source).name}"
        shutil.copyfile(source, copy)
        digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:16]
        say(f"netlist {source} copied to {copy} (sha256 {digest}...)")
        netlists.append(copy)

    # read the netlists and make the cell models
    try:
        modules = read_modules(netlists)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        say(f"read {len(modules)} modules, {sum(len(m.instances) for m in modules.values())} instances")
        models = build / "cell_models.v"
        empty, gates = write_models(args.liberty, modules, models, build)
        say(f"cell models from {len(args.liberty)} Liberty files in {models}")
        if empty:
            say(f"empty modules for {', '.join(empty)}")
        if gates:
            say(f"ICGx1 model behind {', '.join(gates)}")
        design = Design(modules, model_directions([models, *HAND_MODELS]))
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    top = design.modules[args.top]
    if "scan_in" not in top.widths or "scan_out" not in top.widths:
        say(f"FAIL: {args.top} has no scan_in and scan_out buses")
        return 1
    chains = top.widths["scan_in"][0] - top.widths["scan_in"][1] + 1

    # break a copy when asked
    if args.break_chain is not None:
        try:
            victim, position, net = break_chain(netlists[0], design, args.top, args.break_chain, args.break_pin)
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1
        say(f"broken copy: {args.break_pin} of {victim} (flop {position} of chain {args.break_chain}) now on {net}")
        modules = read_modules(netlists)
        design = Design(modules, model_directions([models, *HAND_MODELS]))
        top = design.modules[args.top]

    # trace every chain from its scan_out back to a scan_in
    traced = {}
    visited = set()
    for chain in range(chains):
        try:
            flops, inversions, start = design.trace(args.top, f"scan_out[{chain}]", "", visited)
            if start != f"scan_in[{chain}]":
                raise CheckError(f"starts at {start}")
            traced[chain] = (flops, inversions)
            say(f"chain {chain}: traced {flops} flops, {inversions} inversions from scan_in[{chain}]")
        except CheckError as error:
            traced[chain] = str(error)
            say(f"chain {chain}: trace failed, {error}")
    total = design.flop_count(args.top)
    on_chains = sum(value[0] for value in traced.values() if isinstance(value, tuple))
    say(f"{total} flops in {args.top}, {on_chains} on traced chains")

    # Search up to the longest traced chain plus a margin, or up to every flop when a
    # trace failed, with a pattern twice that long.
    good = [value[0] for value in traced.values() if isinstance(value, tuple)]
    bound = (max(good) if len(good) == chains else total) + 64
    pattern_bits = 2 * bound

    # build the simulation
    obj = build / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    # VERILATE names the simulator's Verilator-compatible front end
    command = [*os.environ.get("VERILATE", "verilator").split(), "--binary", "--timing", "-j", str(args.threads), "--top-module", "egc_scan_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", f"-GCHAINS={chains}", "-Mdir", str(obj), "-o", "Vegc_scan_tb"]
    if args.top == "egc_top":
        command.append("+define+SCAN_TOP")
    command += [str(TESTBENCH), *map(str, HAND_MODELS), str(models), *map(str, netlists)]
    say(f"building with {command[0]} in {obj}, log in {build / 'build.log'}")
    try:
        if run_tool(command, build / "build.log", 3600) != 0:
            print((build / "build.log").read_text()[-3000:])
            raise CheckError("the simulation build failed")
        say("build done")

        # run, one shift at 10 ns a cycle, from a random start state
        run_log = build / "run.log"
        say(f"shifting {pattern_bits} pattern bits into {chains} chains, searching up to {bound} flops, log in {run_log}")
        status = run_tool([str(obj / "Vegc_scan_tb"), f"+bound={bound}", f"+bits={pattern_bits}",
                           "+verilator+rand+reset+2", "+verilator+seed+7"], run_log, 1800)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    seen = {}
    for line in run_log.read_text().splitlines():
        match = re.match(r"chain (\d+): (length (\d+) inverted (\d)|lost)", line)
        if match:
            chain = int(match.group(1))
            seen[chain] = (int(match.group(3)), int(match.group(4))) if match.group(3) else None
    if status != 0:
        say(f"FAIL: the simulation exited with {status}")

    # compare each chain's simulated length and polarity with its trace
    failed = status != 0
    failed_chains = []
    print(f"{'chain':>5}  {'traced':>7}  {'inv':>5}  {'shifted':>7}  {'out':>9}  result")
    for chain in range(chains):
        trace = traced[chain]
        shifted = seen.get(chain, "missing")
        reasons = []
        if isinstance(trace, str):
            reasons.append(f"trace: {trace}")
        if shifted is None:
            reasons.append("the pattern never reached scan_out")
        elif shifted == "missing":
            reasons.append("no result from the simulation")
        elif isinstance(trace, tuple):
            if shifted[0] != trace[0]:
                reasons.append(f"shifted through {shifted[0]} flops, traced {trace[0]}")
            if shifted[1] != trace[1] % 2:
                reasons.append("polarity differs from the traced inversions")
        if reasons:
            failed_chains.append(str(chain))
        traced_text = f"{trace[0]:7d}  {trace[1]:5d}" if isinstance(trace, tuple) else f"{'-':>7}  {'-':>5}"
        shifted_text = (f"{shifted[0]:7d}  {'inverted' if shifted[1] else 'true':>9}"
                        if isinstance(shifted, tuple) else f"{'-':>7}  {'-':>9}")
        print(f"{chain:5d}  {traced_text}  {shifted_text}  {'FAIL ' + '; '.join(reasons) if reasons else 'PASS'}")
    if on_chains != total:
        say(f"FAIL: {total - on_chains} of {total} flops are on no chain that traced from scan_out to scan_in")
        failed = True

    if failed_chains:
        say(f"failed chains: {' '.join(failed_chains)}")
    failed |= bool(failed_chains)
    say(f"SCAN {'FAIL' if failed else 'PASS'} {args.top}, {chains} chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

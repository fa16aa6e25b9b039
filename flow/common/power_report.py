#!/usr/bin/env python3
# Power by group and by unit

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005

# Instance name prefixes of each unit, most specific first. Flops and clock
# gates keep their hierarchical names, so they are mapped by these alone.
UNITS = {
    "egc_tile": [
        (r"u_pass1\.u_window\.", "window"),
        (r"u_pass1\.u_link\.", "link"),
        (r"u_pass1\.u_fit\.u_sums\.", "sums"),
        (r"u_pass1\.u_fit\.u_det\.", "det"),
        (r"u_pass1\.u_fit\.u_(dxdz|dydz|x0|y0)\.", "divider"),
        (r"u_pass1\.u_fit\.", "fit"),
        (r"u_pass1\.u_axes\.", "axes"),
        (r"u_pass2\.g_cell\[\d+\]\.u_cell\.", "pass-2 cell"),
        (r"u_pass2\.", "pass 2"),
        (r"u_output\.", "output"),
        (r"[^.]+$", "chain"),
    ],
    "egc_top": [
        (r"u_receiver\.(.*\.)?u_[xy]\.", "position"),
        (r"u_receiver\.", "receiver"),
        (r"u_cell_map\.", "cell map"),
        (r"u_pileup\.", "pileup"),
        (r"u_seed_dispatch\.", "seed dispatch"),
        (r"u_replay\.", "replay"),
        (r"u_merger\.", "merger"),
        (r"u_regfile\.", "register file"),
        (r"u_cfg_port\.", "register port"),
        (r"g_row\[\d+\]\.g_column\[\d+\]\.u_tile$", "tiles"),
    ],
}

GROUPS = ["clock network", "register outputs", "combinational", "SRAMs", "tiles", "physical"]

FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"power_report: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            rows[name] = (cell, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_split(path):
    split = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 10:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if len(values) != 8:
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            # clock-pin power is what stays of internal and switching once the pins are still
            split[fields[0]] = (values[3], values[4] + values[5])
    return split


def read_activity(path):
    setter = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    applier = re.compile(r"^(foreach |\s+\S|\}$)")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = setter.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {line[:80]!r}")
            elif not applier.match(line):
                fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_directions(paths, cells):
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell" in line and (match := cell_line.match(line)):
                    cell = match.group(1) if match.group(1) in cells else None
                    pin = None
                elif cell is None:
                    continue
                elif match := pin_line.match(line):
                    pin = match.group(2)
                elif pin and (match := direction_line.match(line)):
                    directions.setdefault(cell, {})[pin] = match.group(1)
    missing = sorted(cells - set(directions))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:5])}")
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = r"(\\\S+|[\w$]+(?:\[\d+\])?)"
    instance = re.compile(r"^([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.([\w$]+)\s*\(\s*((?:\{[^}]*\})|[^()]*)\)", re.S)
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    constant = re.compile(r"^\d*'[bhdo][0-9a-fA-FxzXZ_]+$")
    module = None
    ports = {}
    cells = {}
    aliases = []
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            if module is not None:
                fail(f"{path}: more than one module")
            module = statement.split()[1].split("(")[0]
            continue
        if match := declaration.match(statement):
            kind = match.group(1)
            if kind == "wire":
                continue
            for name in re.split(r"\s*,\s*", match.group(5).strip()):
                name = name.lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign "):
            sides = statement[len("assign "):].split("=")
            if len(sides) != 2:
                fail(f"{path}: unparsed assign {statement[:80]!r}")
            left, right = (side.strip().lstrip("\\").strip() for side in sides)
            if not constant.match(right):
                aliases.append((left, right))
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in connection.findall(body):
            nets = []
            for item in re.findall(token, expression.strip("{} \n")):
                item = item.lstrip("\\")
                if not constant.match(item):
                    nets.append(item)
            pins[pin] = nets
        if not pins and body.strip():
            fail(f"{path}: unparsed connections of {name}")
        cells[name] = (cell, pins)
    if module is None:
        fail(f"{path}: no module")
    return module, ports, cells, aliases


def unit_of(name, patterns):
    for pattern, unit in patterns:
        if pattern.match(name):
            return unit
    first = name.split(".")[0] if "." in name else "own"
    return f"unmapped: {first}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off power folder")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--split", required=True, help="flop table of the clock-pin session")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--report", help="the level's sign-off report.json")
    parser.add_argument("--tile-report", help="the tile's sign-off report.json, at the top")
    parser.add_argument("--limits", help="the level's limits, for power.macro_mw")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", help="table of power by register group")
    arguments = parser.parse_args()

    for path in [arguments.activity, arguments.netlist, arguments.split, *arguments.liberty,
                 *(p for p in [arguments.report, arguments.tile_report, arguments.limits] if p)]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    instances_path = Path(arguments.power) / "instances.tsv"
    if not instances_path.is_file():
        fail(f"missing file {instances_path}")

    # read the inputs
    print(f"power_report: reading {instances_path}")
    instances = read_instances(instances_path)
    print(f"power_report: reading {arguments.netlist}")
    module, ports, cells, aliases = read_netlist(arguments.netlist)
    print(f"power_report: {module}, {len(cells)} instances, {len(ports)} port bits")
    print(f"power_report: reading {arguments.activity}")
    activity = read_activity(arguments.activity)
    split = read_split(arguments.split)
    directions = read_directions(arguments.liberty, {cell for cell, pins in cells.values() if pins})
    if module not in UNITS:
        fail(f"no unit map for {module}")
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNITS[module]]

    # check that the table and the netlist hold the same cells
    only_table = sorted(set(instances) - set(cells))
    only_netlist = sorted(set(cells) - set(instances))
    if only_table or only_netlist:
        fail(f"table and netlist differ: {len(only_table)} only in the table (e.g. {only_table[:3]}), "
             f"{len(only_netlist)} only in the netlist (e.g. {only_netlist[:3]})")

    # join aliased nets
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    # index drivers and loads
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        known = directions.get(cell, {})
        for pin, nets in pins.items():
            direction = known.get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} of {cell} has no direction in Liberty")
            for net in nets:
                net = find(net)
                if direction == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # sort every cell by kind
    kind = {}
    for name, (cell, _) in cells.items():
        if PHYSICAL.match(cell) or name.startswith("PHY_EDGE_ROW") or name.startswith("TAP_"):
            kind[name] = "physical"
        elif FLOP.match(cell):
            kind[name] = "flop"
        elif CLOCK_GATE.match(cell):
            kind[name] = "gate"
        elif cell == "egc_tile":
            kind[name] = "tile"
        elif cell.startswith("fakeram"):
            kind[name] = "sram"
        else:
            kind[name] = "logic"

    # trace the clock trees from the clock ports through buffers, inverters and gates
    tree = set()
    frontier = []
    for clock in arguments.clocks:
        if clock not in ports:
            fail(f"no clock port {clock}")
        frontier.append(find(clock))
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if kind[name] == "gate" or (kind[name] == "logic" and TREE_CELL.match(cell)):
                if kind[name] == "logic":
                    tree.add(name)
                for output_pin, nets in cells[name][1].items():
                    if directions[cell].get(output_pin) == "output":
                        for output in nets:
                            output = find(output)
                            if output not in seen:
                                seen.add(output)
                                frontier.append(output)
    print(f"power_report: {len(tree)} clock tree buffers and inverters")

    # give every named endpoint a bit, so a cone is an integer bit set
    endpoints = [name for name in cells if kind[name] in ("flop", "gate", "sram")]
    bit = {name: 1 << index for index, name in enumerate(endpoints)}
    unit_mask = defaultdict(int)
    named_unit = {}
    for name in endpoints:
        named_unit[name] = unit_of(name, patterns)
        unit_mask[named_unit[name]] |= bit[name]

    def outputs(name):
        cell, pins = cells[name]
        return [find(net) for pin, nets in pins.items() if directions[cell].get(pin) == "output" for net in nets]

    def inputs(name):
        cell, pins = cells[name]
        return [find(net) for pin, nets in pins.items() if directions[cell].get(pin) != "output" for net in nets]

    # order the unnamed cells so that each comes after all that it drives
    logic = [name for name in cells if kind[name] == "logic"]
    successors = {}
    pending = {name: 0 for name in logic}
    for name in logic:
        following = {load for net in outputs(name) for load, _ in loads.get(net, []) if kind[load] == "logic"}
        successors[name] = following
        for load in following:
            pending[load] += 1
    order = [name for name in logic if pending[name] == 0]
    for name in order:
        for load in successors[name]:
            pending[load] -= 1
            if pending[load] == 0:
                order.append(load)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} cells sit on combinational loops")

    # walk forward to the first named endpoints
    forward = {}
    for name in reversed(order):
        reach = 0
        for net in outputs(name):
            for load, _ in loads.get(net, []):
                if load in bit:
                    reach |= bit[load]
                elif kind[load] == "logic":
                    reach |= forward[load]
        forward[name] = reach

    # walk backward for the cells that reach ports and tiles alone
    backward = {}
    for name in order:
        reach = 0
        for net in inputs(name):
            driver = drivers.get(net)
            if driver in bit:
                reach |= bit[driver]
            elif driver is not None and kind[driver] == "logic":
                reach |= backward[driver]
        backward[name] = reach

    def majority(reach):
        counts = {unit: (reach & mask).bit_count() for unit, mask in unit_mask.items()}
        best = max(counts.values(), default=0)
        if best == 0:
            return None
        return min(unit for unit, count in counts.items() if count == best)

    attributed = {}
    fallback = 0
    for name in logic:
        unit = majority(forward[name])
        if unit is None:
            unit = majority(backward[name])
            fallback += 1
        attributed[name] = unit or "unattributed (ports only)"
    print(f"power_report: {len(logic)} unnamed cells attributed, {fallback} by their fan-in")

    # the additions at the top
    tile_mw = 0.0
    if any(kind[name] == "tile" for name in cells):
        if not arguments.tile_report:
            fail("the layout holds tiles, and no --tile-report was given")
        tile_mw = json.loads(Path(arguments.tile_report).read_text())["figures"]["power_mw"]
        if isinstance(tile_mw, dict):
            tile_mw = tile_mw["value"]
    macro_mw = {}
    if arguments.limits:
        macro_mw = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})

    # sum by group and by unit
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    flops_of = defaultdict(int)
    detail = defaultdict(float)
    detail_count = defaultdict(int)
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    clock_rate = max(activity.get(clock, (0.0, 0.0))[0] for clock in arguments.clocks)
    for name, (cell, total_w) in instances.items():
        mw = total_w * 1e3
        what = kind[name]
        if what == "flop":
            unit = named_unit[name]
            if name not in split:
                fail(f"flop {name} is missing from {arguments.split}")
            full_w, clock_w = split[name]
            if abs(full_w - total_w) > 1e-9 + 0.01 * abs(total_w):
                fail(f"flop {name}: {full_w * 1e3:.6f} mW in the split session, {mw:.6f} mW in sign-off")
            clock_mw = min(clock_w * 1e3, mw)
            table[unit]["clock network"] += clock_mw
            table[unit]["register outputs"] += mw - clock_mw
            counts[unit]["register outputs"] += 1
            flops_of[unit] += 1
            detail["flop clock pins"] += clock_mw
            detail_count["flop clock pins"] += 1
            group = re.sub(r"\$.*$", "", name)
            group = re.sub(r"\[\d+\]", "[]", group)
            toggles = activity.get(f"{name}.QN", (0.0, 0.0))[0]
            entry = registers[(unit, group)]
            entry[0] += 1
            entry[1] += mw
            entry[2] += clock_mw
            entry[3] += toggles / clock_rate if clock_rate else 0.0
            entry[4] += activity.get(f"{name}.CLK", (0.0, 0.0))[0] / clock_rate if clock_rate else 0.0
            continue
        if what == "gate":
            unit, group = named_unit[name], "clock network"
            detail["clock gates"] += mw
            detail_count["clock gates"] += 1
        elif what == "sram":
            unit, group = named_unit[name], "SRAMs"
            extra = float(macro_mw.get(cell, 0.0))
            mw += extra
            detail["SRAMs, Liberty"] += total_w * 1e3
            detail["SRAMs, power.macro_mw"] += extra
            detail_count["SRAMs, Liberty"] += 1
            detail_count["SRAMs, power.macro_mw"] += 1
        elif what == "tile":
            unit, group = "tiles", "tiles"
            mw += tile_mw
        elif what == "physical":
            unit, group = "physical cells", "physical"
        elif name in tree:
            unit, group = attributed[name], "clock network"
            detail["clock tree buffers and inverters"] += mw
            detail_count["clock tree buffers and inverters"] += 1
        else:
            unit, group = attributed[name], "combinational"
        table[unit][group] += mw
        counts[unit][group] += 1

    # check the totals
    table_mw = sum(sum(row.values()) for row in table.values())
    listed_mw = sum(total for _, total in instances.values()) * 1e3
    tiles = sum(1 for name in cells if kind[name] == "tile")
    srams = [cells[name][0] for name in cells if kind[name] == "sram"]
    expected_mw = listed_mw + tiles * tile_mw + sum(float(macro_mw.get(cell, 0.0)) for cell in srams)
    problems = []
    if abs(table_mw - expected_mw) > TOLERANCE * expected_mw:
        problems.append(f"the table sums to {table_mw:.3f} mW, the inputs to {expected_mw:.3f} mW")
    signed_mw = None
    if arguments.report:
        figure = json.loads(Path(arguments.report).read_text())["figures"]["power_mw"]
        signed_mw = figure["value"] if isinstance(figure, dict) else figure
        if abs(expected_mw - signed_mw) > TOLERANCE * signed_mw:
            problems.append(f"the inputs sum to {expected_mw:.3f} mW, sign-off states {signed_mw:.3f} mW")

    # write the report
    for _, unit in UNITS[module]:
        table[unit]
    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    columns = [group for group in GROUPS if any(table[unit][group] for unit in units) or group in GROUPS[:3]]
    lines = [f"Power of {module} {arguments.label}".rstrip(), ""]
    lines.append(f"instances: {instances_path}")
    lines.append(f"netlist: {arguments.netlist}")
    lines.append(f"activity: {arguments.activity}")
    lines.append(f"clock-pin split: {arguments.split}")
    lines.append("")
    lines.append(f"{'group':36s} {'cells':>7s} {'mW':>10s} {'share':>7s}")
    for group in columns:
        group_mw = sum(table[unit][group] for unit in units)
        group_cells = sum(counts[unit][group] for unit in units)
        lines.append(f"{group:36s} {group_cells:7d} {group_mw:10.3f} {100 * group_mw / table_mw:6.1f}%")
        if group == "clock network":
            for part in ["clock tree buffers and inverters", "clock gates", "flop clock pins"]:
                lines.append(f"  {part:34s} {detail_count[part]:7d} {detail[part]:10.3f} {100 * detail[part] / table_mw:6.1f}%")
        if group == "SRAMs":
            for part in ["SRAMs, Liberty", "SRAMs, power.macro_mw"]:
                lines.append(f"  {part:34s} {detail_count[part]:7d} {detail[part]:10.3f} {100 * detail[part] / table_mw:6.1f}%")
        if group == "tiles":
            lines.append(f"  {'each tile at its own sign-off':34s} {tiles:7d} {tile_mw:10.3f}")
    lines.append(f"{'total':36s} {len(instances):7d} {table_mw:10.3f}")
    lines.append("")
    lines.append(f"sum of instances.tsv {listed_mw:.3f} mW, with tiles and SRAM additions {expected_mw:.3f} mW")
    if signed_mw is not None:
        lines.append(f"sign-off power_mw {signed_mw:.3f} mW")
    lines.append(f"unnamed cells attributed by their fan-out registers: {len(logic) - fallback}, by their fan-in: {fallback}")
    lines.append("")
    header = f"{'unit':26s} {'flops':>6s} " + " ".join(f"{group:>16s}" for group in columns) + f" {'total':>9s} {'share':>6s}"
    lines.append(header)
    for unit in units:
        unit_mw = sum(table[unit].values())
        row = f"{unit:26s} {flops_of[unit]:6d} " + " ".join(f"{table[unit][group]:16.3f}" for group in columns)
        lines.append(row + f" {unit_mw:9.3f} {100 * unit_mw / table_mw:5.1f}%")
    lines.append(f"{'total':26s} {sum(flops_of.values()):6d} "
                 + " ".join(f"{sum(table[unit][group] for unit in units):16.3f}" for group in columns)
                 + f" {table_mw:9.3f}")
    lines.append("")
    lines.append("unit map (instance name prefix, unit):")
    for pattern, unit in UNITS[module]:
        lines.append(f"  {pattern:40s} {unit}")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"power_report: {'FAIL' if problems else 'PASS'} {module} {table_mw:.3f} mW")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            handle.write("level\tunit\tregister\tflops\tpower_mw\tclock_pin_mw\tqn_toggles_per_cycle\tclocked_share\n")
            for (unit, group), (flops, mw, clock_mw, toggles, clocked) in sorted(registers.items(), key=lambda item: -item[1][1]):
                handle.write(f"{module}\t{unit}\t{group}\t{flops}\t{mw:.6f}\t{clock_mw:.6f}\t{toggles / flops:.6f}\t"
                             f"{clocked / flops:.6f}\n")

    print("\n".join(lines[6:6 + len(columns) + 10]))
    for problem in problems:
        print(f"power_report: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"power_report: PASS {module}, {table_mw:.3f} mW, report in {arguments.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Per-layer wire RC fitted to extracted parasitics"""

import argparse
import gzip
import re
import sys

import numpy as np

LAYERS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 10)]


class FitError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise FitError(f"can't read {path}: {error.strerror}")


def lef_via_cuts(paths):
    """Cut layer of every fixed via in the LEF files"""
    cut_layers = set()
    cuts = {}
    for path in paths:
        layer = None
        via = None
        with open_text(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "CUT":
                    cut_layers.add(layer)
                elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                elif words[0] == "LAYER" and via is not None:
                    name = words[1].rstrip(";")
                    if name in cut_layers:
                        cuts[via] = name
                elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                    via = None
    if not cut_layers:
        raise FitError("no cut layer in the LEF files")
    return cut_layers, cuts


def def_tokens(lines):
    for line in lines:
        yield from line.replace(";", " ; ").split()


def parse_def(path, cut_layers, via_cuts):
    """Routed length (um) a layer and via count a cut layer, for every net"""
    nets = {}
    unrouted = []
    scale = None
    with open_text(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("VIAS "):
                for via_line in lines:
                    if via_line.startswith("END VIAS"):
                        break
                    words = via_line.split()
                    if words and words[0] == "-":
                        name = words[1]
                        named = [word for word in words if word in cut_layers]
                        if not named:
                            raise FitError(f"{path}: via {name} names no cut layer")
                        via_cuts[name] = named[0]
            elif line.startswith("NETS "):
                if scale is None:
                    raise FitError(f"{path}: no UNITS DISTANCE MICRONS before NETS")
                try:
                    parse_nets(path, def_tokens(lines), scale, via_cuts, nets, unrouted)
                except StopIteration:
                    raise FitError(f"{path}: the NETS section ends inside a net")
                break
    if not nets:
        raise FitError(f"{path}: no routed net in the NETS section")
    return nets, unrouted


def parse_nets(path, tokens, scale, via_cuts, nets, unrouted):
    net = None
    layer = None
    point = None
    routed = False
    for token in tokens:
        if token == "END":
            return
        if net is None:
            if token != "-":
                raise FitError(f"{path}: expected a net, found '{token}'")
            net = next(tokens)
            lengths = dict.fromkeys(LAYERS, 0.0)
            vias = dict.fromkeys(CUTS, 0)
            routed = False
            clock = False
            layer = None
            continue
        if token == ";":
            if routed:
                nets[net] = (lengths, vias, clock)
            else:
                unrouted.append(net)
            net = None
            continue
        if token == "+":
            keyword = next(tokens)
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = next(tokens)
                point = None
                routed = True
            elif keyword == "USE":
                clock = next(tokens) == "CLOCK"
                layer = None
            else:
                layer = None
            continue
        if layer is None:
            continue
        if token == "NEW":
            layer = next(tokens)
            point = None
        elif token == "(":
            words = []
            for word in tokens:
                if word == ")":
                    break
                words.append(word)
            if len(words) not in (2, 3):
                raise FitError(f"{path}: net {net} has a point '( {' '.join(words)} )'")
            try:
                x = point[0] if words[0] == "*" else float(words[0])
                y = point[1] if words[1] == "*" else float(words[1])
            except (TypeError, ValueError):
                raise FitError(f"{path}: net {net} has a point '( {' '.join(words)} )'")
            if point is not None:
                if layer not in lengths:
                    raise FitError(f"{path}: net {net} has a wire on layer {layer}")
                lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
        elif token == "RECT":
            for _ in range(6):
                next(tokens)
            point = None
        elif token in ("TAPER", "VIRTUAL"):
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            next(tokens)
        elif token in via_cuts:
            cut = via_cuts[token]
            if cut in vias:
                vias[cut] += 1
            elif cut != "V0":
                raise FitError(f"{path}: net {net} has via {token} on cut layer {cut}")
        elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            continue
        else:
            raise FitError(f"{path}: net {net} has '{token}', which is neither a point nor a known via")
    raise FitError(f"{path}: the NETS section has no END")


def parse_spef(path):
    """Wire capacitance (fF) and total resistance (ohm) of every net"""
    units = {"C": None, "R": None}
    factors = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
    name_map = {}
    nets = {}
    net = None
    section = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN_FLOW" and '"PIN_CAP NONE"' not in line:
                raise FitError(f"{path}: the SPEF counts pin capacitance, which can't be taken out here")
            elif key in ("*C_UNIT", "*R_UNIT"):
                unit = words[2].upper()
                if unit not in factors:
                    raise FitError(f"{path}:{number}: unit '{words[2]}'")
                units[key[1]] = float(words[1]) * factors[unit]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                name_map[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                if None in units.values():
                    raise FitError(f"{path}:{number}: a net before the C and R units")
                name = name_map.get(words[1], words[1]).replace("\\", "")
                try:
                    net = [name, float(words[2]) * units["C"], 0.0]
                except (IndexError, ValueError):
                    raise FitError(f"{path}:{number}: can't parse '{line.strip()}'")
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is None:
                    raise FitError(f"{path}:{number}: *END outside a net")
                nets[net[0]] = (net[1], net[2])
                net = None
                section = None
            elif section == "res":
                try:
                    net[2] += float(words[3]) * units["R"]
                except (IndexError, ValueError):
                    raise FitError(f"{path}:{number}: can't parse the resistor '{line.strip()}'")
    if net is not None:
        raise FitError(f"{path}: net {net[0]} has no *END")
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return nets


def match_nets(def_nets, unrouted, spef_nets, spef_path):
    """Routed nets of the DEF, each with its SPEF figures"""
    strip = lambda name: name.replace("\\", "")
    routed = {strip(name): value for name, value in def_nets.items()}
    bare = {strip(name) for name in unrouted}
    extra = [name for name in spef_nets if name not in routed and name not in bare]
    missing = [name for name in routed if name not in spef_nets]
    if extra or missing:
        raise FitError(f"{spef_path}: the nets don't match the DEF ({len(missing)} routed nets missing, "
                       f"{len(extra)} not in the DEF, such as {(missing + extra)[0]})")
    return sorted(routed)


def nnls(matrix, target):
    """Lawson and Hanson's non-negative least squares"""
    columns = matrix.shape[1]
    norms = np.linalg.norm(matrix, axis=0)
    used = norms > 0
    scaled = matrix[:, used] / norms[used]
    count = scaled.shape[1]
    solution = np.zeros(count)
    passive = np.zeros(count, dtype=bool)
    for _ in range(3 * count + 10):
        gradient = scaled.T @ (target - scaled @ solution)
        if passive.all() or gradient[~passive].max() <= 1e-12 * max(1.0, abs(gradient).max()):
            break
        passive[np.argmax(np.where(passive, -np.inf, gradient))] = True
        while True:
            trial = np.zeros(count)
            trial[passive] = np.linalg.lstsq(scaled[:, passive], target, rcond=None)[0]
            if trial[passive].min() > 0:
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = np.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
    full = np.zeros(columns)
    full[used] = solution / norms[used]
    return full


def read_platform_rc(path):
    """set_layer_rc and set_wire_rc values of the platform, in ohm and fF a um"""
    layers = {}
    wires = {}
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            for index, word in enumerate(words):
                if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
                    options[word] = words[index + 1]
            resistance = float(options.get("-resistance", "nan")) * 1e3
            capacitance = float(options.get("-capacitance", "nan"))
            if words[0] == "set_layer_rc":
                name = options.get("-layer", options.get("-via"))
                layers[name] = (capacitance, resistance)
            else:
                wires["clock" if "-clock" in words else "signal"] = (capacitance, resistance)
    if "signal" not in wires:
        raise FitError(f"{path}: no set_wire_rc -signal")
    return layers, wires


def spread(model, reference):
    error = (model - reference) / np.where(reference > 0, reference, np.nan)
    error = error[np.isfinite(error)]
    return 100 * np.median(error), 100 * np.percentile(np.abs(error), 90)


def fit(names, def_nets, spef_nets):
    lengths = np.array([[def_nets[name][0][layer] for layer in LAYERS] for name in names])
    vias = np.array([[def_nets[name][1][cut] for cut in CUTS] for name in names], dtype=float)
    capacitance = np.array([spef_nets[name][0] for name in names])
    resistance = np.array([spef_nets[name][1] for name in names])
    c_fit = nnls(lengths, capacitance)
    r_fit = nnls(np.hstack([lengths, vias]), resistance)
    return lengths, vias, capacitance, resistance, c_fit, r_fit


def wire_fit(lengths, vias, capacitance, resistance, r_fit, rows):
    """One value a um over the chosen nets, for set_wire_rc"""
    total = lengths[rows].sum(axis=1)
    wire_r = resistance[rows] - vias[rows] @ r_fit[len(LAYERS):]
    c_value = nnls(total[:, None], capacitance[rows])[0]
    r_value = nnls(total[:, None], wire_r)[0]
    return c_value, r_value


def write_wire_rc(path, args, c_fit, r_fit, wires):
    command = " ".join(["flow/common/rc_fit.py"] + [arg for arg in sys.argv[1:]])
    with open(path, "w") as out:
        out.write("# Wire RC for estimates\n\n")
        out.write(f"# Generated by flow/common/rc_fit.py from {args.run}; do not edit.\n")
        out.write(f"# {command}\n")
        out.write("# Units are the session's: kohm and fF a um, kohm a via.\n\n")
        out.write("# set routing layers\n")
        for index, layer in enumerate(LAYERS):
            if c_fit[index] > 0 or r_fit[index] > 0:
                out.write(f"set_layer_rc -layer {layer} -resistance {r_fit[index] / 1e3:.5e} "
                          f"-capacitance {c_fit[index]:.5e}\n")
        out.write("\n# set vias\n")
        for index, cut in enumerate(CUTS):
            value = r_fit[len(LAYERS) + index]
            if value > 0:
                out.write(f"set_layer_rc -via {cut} -resistance {value / 1e3:.5e}\n")
        out.write("\n# set signal and clock wires\n")
        for kind in ("signal", "clock"):
            c_value, r_value = wires[kind]
            out.write(f"set_wire_rc -{kind} -resistance {r_value / 1e3:.5e} -capacitance {c_value:.5e}\n")
    print(f"rc_fit: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to extracted parasitics")
    parser.add_argument("--design", nargs=3, action="append", required=True, metavar=("DEF", "FLOW_SPEF", "SIGNOFF_SPEF"),
                        help="a routed DEF, the flow's SPEF of it and sign-off's; repeat to fit several together")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the vias' cut layers")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--floor", type=float, default=1.0, help="capacitance (fF) of the nets in the second spread")
    parser.add_argument("--nets", help="write each net's lengths and errors to this TSV file")
    parser.add_argument("--wire-rc", help="write the sign-off fit as set_layer_rc and set_wire_rc lines")
    parser.add_argument("--run", default="the given DEF", help="the run named in the --wire-rc file")
    args = parser.parse_args()

    # read every design, keying its nets by design and name
    def_nets = {}
    spefs = {"flow": {}, "signoff": {}}
    names = []
    try:
        cut_layers, via_cuts = lef_via_cuts(args.lef)
        for index, (def_file, flow_spef, signoff_spef) in enumerate(args.design):
            print(f"rc_fit: reading {def_file}")
            design_nets, unrouted = parse_def(def_file, cut_layers, dict(via_cuts))
            print(f"rc_fit: {len(design_nets)} routed nets, {len(unrouted)} without wires")
            for label, path in (("flow", flow_spef), ("signoff", signoff_spef)):
                print(f"rc_fit: reading {path}")
                spef_nets = parse_spef(path)
                matched = match_nets(design_nets, unrouted, spef_nets, path)
                spefs[label].update({(index, name): spef_nets[name] for name in matched})
            names += [(index, name) for name in matched]
            def_nets.update({(index, name.replace("\\", "")): value for name, value in design_nets.items()})
        layers, wires = read_platform_rc(args.platform_rc)
    except FitError as error:
        print(f"rc_fit: FAIL {error}")
        return 1

    flow = fit(names, def_nets, spefs["flow"])
    signoff = fit(names, def_nets, spefs["signoff"])
    lengths, vias, capacitance, resistance = signoff[:4]
    flow_capacitance, flow_resistance = flow[2], flow[3]

    # platform values, with the signal wire's on layers it leaves out
    signal = wires["signal"]
    platform_c = np.array([layers.get(layer, signal)[0] for layer in LAYERS])
    platform_c = np.where(np.isnan(platform_c), signal[0], platform_c)
    platform_r = np.array([layers.get(layer, signal)[1] for layer in LAYERS]
                          + [layers.get(cut, (0, 0))[1] for cut in CUTS])
    platform_r = np.where(np.isnan(platform_r), signal[1], platform_r)
    missing = [layer for layer in LAYERS if layer not in layers]

    # per-layer table
    total_length = lengths.sum(axis=0)
    print(f"rc_fit: {len(names)} nets fitted, platform values from {args.platform_rc}"
          + (f" (none for {' '.join(missing)}, which take the signal wire's)" if missing else ""))
    print(f"{'layer':6}{'length um':>12}{'C platform':>12}{'C flow':>9}{'C signoff':>11}"
          f"{'R platform':>12}{'R flow':>9}{'R signoff':>11}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:6}{total_length[index]:12.0f}{platform_c[index]:12.4f}{flow[4][index]:9.4f}"
              f"{signoff[4][index]:11.4f}{platform_r[index]:12.2f}{flow[5][index]:9.2f}{signoff[5][index]:11.2f}")
    print(f"{'cut':6}{'vias':>12}{'':>32}{'R platform':>12}{'R flow':>9}{'R signoff':>11}")
    for index, cut in enumerate(CUTS):
        column = len(LAYERS) + index
        print(f"{cut:6}{vias[:, index].sum():12.0f}{'':>32}{platform_r[column]:12.2f}"
              f"{flow[5][column]:9.2f}{signoff[5][column]:11.2f}")
    print("rc_fit: units are fF and ohm a um, ohm a via")

    # error of each model against sign-off, net by net
    models = {
        "platform setRC": (lengths @ platform_c, np.hstack([lengths, vias]) @ platform_r),
        "fit to flow": (lengths @ flow[4], np.hstack([lengths, vias]) @ flow[5]),
        "fit to signoff": (lengths @ signoff[4], np.hstack([lengths, vias]) @ signoff[5]),
        "flow SPEF": (flow_capacitance, flow_resistance),
    }
    for title, rows in ((f"all {len(names)} nets", np.ones(len(names), dtype=bool)),
                        (f"the {(capacitance >= args.floor).sum()} nets of {args.floor} fF or more",
                         capacitance >= args.floor)):
        print(f"rc_fit: error against sign-off's SPEF over {title}, in %")
        print(f"{'model':16}{'C median':>10}{'C p90 abs':>11}{'R median':>10}{'R p90 abs':>11}{'C total':>9}")
        for label, (model_c, model_r) in models.items():
            c_median, c_p90 = spread(model_c[rows], capacitance[rows])
            r_median, r_p90 = spread(model_r[rows], resistance[rows])
            total = 100 * (model_c[rows].sum() / capacitance[rows].sum() - 1)
            print(f"{label:16}{c_median:+10.1f}{c_p90:11.1f}{r_median:+10.1f}{r_p90:11.1f}{total:+9.1f}")

    # one value a um for signal and clock wires
    clock_rows = np.array([def_nets[name][2] for name in names])
    kinds = {"signal": ~clock_rows, "clock": clock_rows}
    fitted_wires = {}
    for kind, rows in kinds.items():
        if not rows.any():
            print(f"rc_fit: FAIL no {kind} net to fit set_wire_rc to")
            return 1
        fitted_wires[kind] = wire_fit(lengths, vias, capacitance, resistance, signoff[5], rows)
        c_value, r_value = fitted_wires[kind]
        platform = wires.get(kind, signal)
        print(f"rc_fit: {kind} wire over {rows.sum()} nets: C {c_value:.4f} fF/um (platform {platform[0]:.4f}), "
              f"R {r_value:.2f} ohm/um (platform {platform[1]:.2f})")

    if args.nets:
        with open(args.nets, "w") as out:
            out.write("def\tnet\tlength_um\tsignoff_fF\tflow_fF\tfit_fF\tsignoff_ohm\tflow_ohm\tfit_ohm\n")
            fit_c, fit_r = models["fit to signoff"]
            for row, (index, name) in enumerate(names):
                out.write(f"{args.design[index][0]}\t{name}\t{lengths[row].sum():.3f}\t{capacitance[row]:.5f}\t{flow_capacitance[row]:.5f}"
                          f"\t{fit_c[row]:.5f}\t{resistance[row]:.2f}\t{flow_resistance[row]:.2f}\t{fit_r[row]:.2f}\n")
        print(f"rc_fit: wrote {args.nets}")
    if args.wire_rc:
        write_wire_rc(args.wire_rc, args, signoff[4], signoff[5], fitted_wires)
    return 0


if __name__ == "__main__":
    sys.exit(main())

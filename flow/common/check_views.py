#!/usr/bin/env python3
"""Corner order of a block's timing views."""

import argparse
import re
import statistics
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
# Tables compared, by timing type
COMPARED = {
    "rising_edge": ("clock-to-output", ("cell_rise", "cell_fall")),
    "falling_edge": ("clock-to-output", ("cell_rise", "cell_fall")),
    "minimum_period": ("minimum period", ("rise_constraint", "fall_constraint")),
}


class LibertyError(ValueError):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"unparsed text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word
    if position != len(text):
        raise LibertyError(f"unparsed text at character {position}")


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    """Nested groups of a Liberty file, with their attributes."""
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("file ends inside a group")
        word = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"expected {expected!r}, found {word!r} at token {index}")
        index += 1
        return word

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                words = []
                while stream[index] != ";":
                    if stream[index] in {":", "{", "}"}:
                        raise LibertyError(f"attribute {name} is not closed by ';' at token {index}")
                    words.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(words)
            elif following == "(":
                args = []
                while stream[index] != ")":
                    word = take()
                    if word != ",":
                        args.append(unquote(word))
                take(")")
                if stream[index] == "{":
                    take("{")
                    group.groups.append(body(Group(name, args)))
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"unexpected {following!r} after {name!r}")

    kind = take()
    take("(")
    args = []
    while stream[index] != ")":
        args.append(unquote(take()))
    take(")")
    take("{")
    library = body(Group(kind, args))
    if index != len(stream):
        raise LibertyError("text after the library group")
    return library


def numbers(complex_args):
    """Floats of an index or values attribute, over its quoted rows."""
    values = []
    for row in complex_args:
        values.extend(float(word) for word in row.split(","))
    return values


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise LibertyError(f"table template {group.args[0]} is not defined")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            source = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not source:
                raise LibertyError(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(source[0]))
        if "values" not in group.complex:
            raise LibertyError(f"table {group.kind} has no values")
        flat = numbers(group.complex["values"][0])
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(flat) != expected:
            raise LibertyError(f"table {group.kind} holds {len(flat)} values, its indices {expected}")
        self.values = flat

    def at(self, point):
        """Value at a point given by variable name, interpolated inside the table."""
        if not self.indices:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            x = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = next((k for k in range(1, len(index)) if index[k] >= x), len(index) - 1)
            lower = upper - 1
            span = index[upper] - index[lower]
            fraction = (x - index[lower]) / span if span else 0.0
            weights.append([(lower, 1.0 - fraction), (upper, fraction)])
        total = 0.0
        if len(weights) == 1:
            for k, weight in weights[0]:
                total += weight * self.values[k]
        else:
            columns = len(self.indices[1])
            for i, weight_i in weights[0]:
                for j, weight_j in weights[1]:
                    total += weight_i * weight_j * self.values[i * columns + j]
        return total

    def span(self, variable):
        index = self.indices[self.variables.index(variable)]
        return index[0], index[-1]


def compared_tables(path):
    """Clock-to-output and minimum period tables, keyed by pin, clock, timing type, side and table."""
    with open(path) as handle:
        library = parse(handle.read())
    if library.kind != "library":
        raise LibertyError(f"{path} does not start with a library group")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells, a block view holds one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in COMPARED:
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table_kind in COMPARED[kind][1]:
                tables = timing.children(table_kind)
                if len(tables) != 1:
                    raise LibertyError(f"{pin.args[0]}: {kind} arc with {len(tables)} {table_kind} tables")
                key = (pin.args[0], timing.attributes.get("related_pin", pin.args[0]), kind, side, table_kind)
                if key in arcs:
                    raise LibertyError(f"{path}: two arcs {key}")
                arcs[key] = Table(tables[0], templates)
    return cells[0].args[0], arcs


def compare(fast, slow):
    """Ratios fast/slow at the slow table's points inside the fast table, and the tables that break the order."""
    ratios = []
    broken = []
    missing = sorted(set(slow) - set(fast)) + sorted(set(fast) - set(slow))
    for key in sorted(set(slow) & set(fast)):
        slow_table, fast_table = slow[key], fast[key]
        if slow_table.variables != fast_table.variables:
            broken.append((key, "tables on different variables"))
            continue
        points = [{}]
        for variable, index in zip(slow_table.variables, slow_table.indices):
            low, high = fast_table.span(variable)
            inside = [x for x in index if low <= x <= high]
            if not inside:
                broken.append((key, f"no common point on {variable}"))
                points = []
                break
            points = [dict(point, **{variable: x}) for point in points for x in inside]
        worst = None
        for point in points:
            slow_value = slow_table.at(point)
            if slow_value <= 0:
                broken.append((key, f"slow value {slow_value:g} is not positive"))
                break
            ratio = fast_table.at(point) / slow_value
            ratios.append((key, ratio))
            if ratio >= 1.0 and (worst is None or ratio > worst[0]):
                worst = (ratio, point)
        if worst:
            where = ", ".join(f"{name} {value:g}" for name, value in worst[1].items()) or "its one value"
            broken.append((key, f"fast/slow {worst[0]:.3f} at {where}"))
    return ratios, broken, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="SS view")
    parser.add_argument("--fast", required=True, help="FF view")
    parser.add_argument("--typical", help="TT view, which must lie between the two")
    args = parser.parse_args()

    # Read the views
    views = {"SS": args.slow, "FF": args.fast}
    if args.typical:
        views["TT"] = args.typical
    tables = {}
    for corner, path in views.items():
        try:
            cell, tables[corner] = compared_tables(path)
        except (OSError, LibertyError, ValueError) as error:
            print(f"check_views: {corner} view {path}: {error}")
            return 1
        counts = {label: sum(1 for key in tables[corner] if COMPARED[key[2]][0] == label)
                  for label in ("clock-to-output", "minimum period")}
        print(f"check_views: {corner} {path}: cell {cell}, "
              + ", ".join(f"{count} {label} tables" for label, count in counts.items()))
        if not counts["clock-to-output"]:
            print(f"check_views: {corner} view has no clock-to-output arc to compare")
            return 1

    # Compare each faster corner against each slower one
    pairs = [("FF", "SS")]
    if "TT" in tables:
        pairs += [("FF", "TT"), ("TT", "SS")]
    failed = False
    for fast, slow in pairs:
        ratios, broken, missing = compare(tables[fast], tables[slow])
        for label in ("clock-to-output", "minimum period"):
            found = [ratio for key, ratio in ratios if COMPARED[key[2]][0] == label]
            if found:
                print(f"check_views: {fast} against {slow}, {label}: {len(found)} points, ratio "
                      f"min {min(found):.3f}, median {statistics.median(found):.3f}, max {max(found):.3f}")
            elif label == "clock-to-output":
                print(f"check_views: {fast} against {slow}: no clock-to-output point compared")
                failed = True
        for key in missing[:10]:
            print(f"check_views: in one view only: {' '.join(key)}")
        for key, reason in broken[:10]:
            print(f"check_views: {fast} not faster than {slow}: {' '.join(key)}: {reason}")
        if missing or broken:
            print(f"check_views: {fast} against {slow}: {len(broken)} tables out of order, "
                  f"{len(missing)} in one view only")
            failed = True

    print("check_views: FAIL" if failed else "check_views: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

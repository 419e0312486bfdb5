#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

SHOWN = 12
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("/*")]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"{path}: file ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            token = take()
            if token == ")":
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                value = take()
                if position < len(tokens) and tokens[position] == ";":
                    take()
                group.attributes[name] = value.strip('"')
            elif mark == "(":
                values = arguments()
                after = take()
                if after == "{":
                    group.groups.append(body(Group(name, values)))
                elif after == ";":
                    group.attributes[name] = values
                else:
                    raise LibertyError(f"{path}: unexpected {after!r} after {name}(...)")
            else:
                raise LibertyError(f"{path}: unexpected {mark!r} after {name}")

    kind = take()
    if kind != "library" or take() != "(":
        raise LibertyError(f"{path}: no library group")
    args = arguments()
    if take() != "{":
        raise LibertyError(f"{path}: library group has no body")
    return body(Group(kind, args))


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, value):
    """Index and weight for a linear lookup, extrapolating beyond the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.args[0] if group.args else "scalar")
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = group.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
            if variable:
                self.variables.append(variable)
                self.indices.append(numbers(index)[0])
        self.values = numbers(group.attributes["values"])

    def lookup(self, point):
        coordinates = [point[variable] for variable in self.variables]
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            row = self.values[0] if len(self.values) == 1 else [line[0] for line in self.values]
            index, weight = interpolate(self.indices[0], coordinates[0])
            return row[index] + weight * (row[index + 1] - row[index]) if len(row) > 1 else row[0]
        first, first_weight = interpolate(self.indices[0], coordinates[0])
        second, second_weight = interpolate(self.indices[1], coordinates[1])

        def at(i, j):
            return self.values[i][j]

        low = at(first, second) + second_weight * (at(first, second + 1) - at(first, second))
        high = at(first + 1, second) + second_weight * (at(first + 1, second + 1) - at(first + 1, second))
        return low + first_weight * (high - low)


def view_figures(library, cell_name, load_ff):
    """{(port, check, edge, clock): ps} of the view, at zero slew and the given outside load."""
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"no cell {cell_name} in the library")
    figures = {}
    pins = [(pin, None) for pin in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        pins += [(pin, bus.attributes.get("direction")) for pin in bus.children("pin")]
    for pin, bus_direction in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction", bus_direction)
        own_load = float(pin.attributes.get("capacitance", "0"))
        outputs = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising") and direction == "input":
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = Table(tables[f"{edge}_constraint"], templates).lookup(point)
                        figures[(name, check, edge, clock)] = value
            elif kind == "rising_edge" and direction == "output":
                # The view's load axis is the whole net, the block's own
                # part of it included as the pin's capacitance.
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": own_load + load_ff}
                arc = {edge: Table(tables[f"cell_{edge}"], templates).lookup(point)
                       for edge in ("rise", "fall") if f"cell_{edge}" in tables}
                outputs.setdefault(clock, []).append(arc)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"):
                continue
            else:
                raise LibertyError(f"pin {name}: timing type {kind} on an {direction} is not compared")
        # Of the two clock-to-output arcs of a clock, the later is the
        # latest arrival
        for clock, arcs in outputs.items():
            if len(arcs) > 2:
                raise LibertyError(f"pin {name}: {len(arcs)} clock-to-output arcs from {clock}")
            for edge in ("rise", "fall"):
                values = sorted(arc[edge] for arc in arcs if edge in arc)
                if values:
                    figures[(name, "latest", edge, clock)] = values[-1]
                    figures[(name, "earliest", edge, clock)] = values[0]
    return figures


# FIGURES OF THE BLOCK
def block_figures(path):
    figures = {}
    estimates = set()
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise LibertyError(f"{path}: no figures")
    for row in rows:
        try:
            key = (row["port"], row["check"], row["edge"], row["clock"])
            figures[key] = float(row["ps"])
            if row["estimate"] == "yes":
                estimates.add(key)
        except (KeyError, TypeError, ValueError):
            raise LibertyError(f"{path}: unreadable row {row}")
    return figures, estimates


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty view with the block's own port timing.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--timing", required=True, help="port figures from the netlist and parasitics")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--cell", default="aqe_top")
    parser.add_argument("--load-ff", type=float, default=5.0, help="outside load of every output, as in the constraints")
    options = parser.parse_args()
    try:
        view = view_figures(parse_liberty(options.lib), options.cell, options.load_ff)
        block, estimates = block_figures(options.timing)
    except (LibertyError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    faults = []
    worst = {}
    for key in sorted(set(view) | set(block)):
        port, check, edge, clock = key
        if key not in view:
            faults.append(f"{port} {check} {edge} {clock}: timed in the block, absent from the view")
            continue
        if key not in block:
            faults.append(f"{port} {check} {edge} {clock}: in the view, not timed in the block")
            continue
        view_ps, block_ps = view[key], block[key]
        difference = view_ps - block_ps
        if abs(difference) > options.tolerance_ps:
            faults.append(f"{port} {check} {edge} {clock}: view {view_ps:.2f} ps, block {block_ps:.2f} ps, "
                          f"{difference:+.2f} ps apart")
        entry = worst.setdefault(check, [0, 0.0, "", 0.0, 0.0])
        entry[0] += 1
        if abs(difference) >= abs(entry[1]):
            entry[1:] = [difference, f"{port} {edge}", view_ps, block_ps]

    print(f"{options.lib} against {options.timing}, tolerance {options.tolerance_ps:g} ps")
    print(f"  {'check':<9s} {'arcs':>5s} {'largest gap ps':>15s}  at")
    for check in ("setup", "hold", "latest", "earliest"):
        if check in worst:
            count, difference, where, view_ps, block_ps = worst[check]
            print(f"  {check:<9s} {count:5d} {difference:+15.2f}  {where} (view {view_ps:.2f}, block {block_ps:.2f})")
    print(f"  {len(estimates)} figures rest on a path through an SRAM")
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more")
    print("liberty: FAIL" if faults else "liberty: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

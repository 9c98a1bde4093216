#!/usr/bin/env python3
"""Compares the partition's Liberty timing views with the routed partition's own port timing.

Usage: check_views.py OPTIMISM_PS PESSIMISM_PS SUMMARY CORNER VIEW TIMING [CORNER VIEW TIMING ...]

TIMING is the table that scripts/views_timing.tcl writes for the corner. A
view's figure may be pessimistic by up to PESSIMISM_PS and optimistic by up
to OPTIMISM_PS.
"""

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')
LOADS = (0.0, 5.0)
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^(scan_en|test_mode)$")


class ViewError(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text, path):
    items = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise ViewError(f"{path}: ends inside a group")
        item = items[position]
        if expected is not None and item != expected:
            raise ViewError(f"{path}: expected '{expected}', found '{item}' at token {position}")
        position += 1
        return item

    def body(group, closing):
        while position < len(items) and items[position] != "}":
            name = take()
            if items[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes[name] = value.strip('"')
                continue
            take("(")
            args = []
            while items[position] != ")":
                item = take()
                if item != ",":
                    args.append(item.strip('"'))
            take(")")
            if position < len(items) and items[position] == "{":
                take("{")
                child = Group(name, args)
                body(child, True)
                take("}")
                group.groups.append(child)
            else:
                if position < len(items) and items[position] == ";":
                    take(";")
                group.attributes.setdefault(name, args)
        if closing and position >= len(items):
            raise ViewError(f"{path}: ends inside the group {group.kind}")

    top = Group("file", [])
    body(top, False)
    if position != len(items):
        raise ViewError(f"{path}: unmatched '}}' at token {position}")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, expected 1")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = group.args[0] if group.args else "scalar"
        values = group.attributes.get("values")
        if not isinstance(values, list) or not values:
            raise ViewError(f"{path}: table {group.kind} without values")
        self.rows = [numbers(row) for row in values]
        if template == "scalar":
            self.variables, self.indexes = [], []
            return
        if template not in templates:
            raise ViewError(f"{path}: table {group.kind} names the unknown template {template}")
        base = templates[template]
        self.variables = []
        self.indexes = []
        for number in (1, 2):
            variable = base.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}", base.attributes.get(f"index_{number}"))
            if not isinstance(index, list) or len(index) != 1:
                raise ViewError(f"{path}: template {template} has no index_{number}")
            self.variables.append(variable)
            self.indexes.append(numbers(index[0]))
        shape = [len(index) for index in self.indexes]
        if len(shape) == 1:
            shape = [1] + shape
            self.indexes = [[0.0]] + self.indexes
            self.variables = [None] + self.variables
        if len(self.rows) != shape[0] or any(len(row) != shape[1] for row in self.rows):
            raise ViewError(f"{path}: table {group.kind} does not fit its {shape[0]} x {shape[1]} template")

    def at(self, point):
        """Bilinear lookup, extrapolating past the edge rows as Liberty readers do."""
        if not self.variables:
            return self.rows[0][0]
        coordinates = []
        for variable, index in zip(self.variables, self.indexes):
            if variable is None:
                coordinates.append((0, 0, 0.0))
                continue
            if variable not in point:
                raise ViewError(f"no value for the table variable {variable}")
            value = point[variable]
            if len(index) == 1:
                coordinates.append((0, 0, 0.0))
                continue
            upper = 1
            while upper < len(index) - 1 and index[upper] < value:
                upper += 1
            lower = upper - 1
            coordinates.append((lower, upper, (value - index[lower]) / (index[upper] - index[lower])))
        (row_low, row_high, row_share), (column_low, column_high, column_share) = coordinates

        def mix(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])

        return mix(row_low) + row_share * (mix(row_high) - mix(row_low))


def view_arcs(path, corner):
    """Setup, hold and clock-to-output figures of every port, at zero slews."""
    with open(path) as handle:
        library = parse(handle.read(), path)
    name = library.args[0]
    if not name.lower().endswith("_" + corner.lower()):
        raise ViewError(f"{path}: library {name} is not a {corner} view")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected 1")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))

    arcs = {}
    directions = {}
    clocks = {}
    for pin in pins:
        port = pin.args[0]
        direction = pin.attributes.get("direction")
        directions[port] = direction
        if pin.attributes.get("clock") == "true":
            continue
        own_load = float(pin.attributes.get("capacitance", 0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            tables = {group.kind: Table(group, templates, path) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                quantity = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        continue
                    value = table.at({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                    arcs[(port, quantity, transition, 0.0)] = value
            elif kind == "rising_edge":
                # The early arc of a pin is the one with an sdf_cond.
                quantity = "early" if "sdf_cond" in timing.attributes else "late"
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        continue
                    for load in LOADS:
                        point = {"input_net_transition": 0.0, "total_output_net_capacitance": own_load + load}
                        arcs[(port, quantity, transition, load)] = table.at(point)
            else:
                raise ViewError(f"{path}: pin {port} has a {kind} arc, which this check does not compare")
            clocks.setdefault(port, set()).add(related)
    return arcs, directions, clocks


# The partition's own timing

def port_timing(path):
    figures = {}
    through = []
    directions = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "# complete":
        raise ViewError(f"{path}: the table does not end, so its session stopped early")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ViewError(f"{path}, line {number}: {len(fields)} fields, expected 7")
        port, direction, quantity, transition, load, value, where = fields
        if direction not in ("input", "output"):
            raise ViewError(f"{path}, line {number}: unknown direction {direction}")
        if quantity == "through":
            through.append((port, where, value))
            continue
        directions[port] = direction
        if quantity not in ("setup", "hold", "late", "early") or transition not in ("rise", "fall"):
            raise ViewError(f"{path}, line {number}: unknown figure {quantity} {transition}")
        key = (port, quantity, transition, float(load))
        figures[key] = None if value == "-" else (float(value), where)
    if not directions:
        raise ViewError(f"{path}: no port timing")

    # Every port must have its whole set of figures.
    expected = {
        "input": [(quantity, transition, 0.0) for quantity in ("setup", "hold") for transition in ("rise", "fall")],
        "output": [(quantity, transition, load) for quantity in ("late", "early")
                   for transition in ("rise", "fall") for load in LOADS],
    }
    for port, direction in directions.items():
        missing = [item for item in expected[direction] if (port,) + item not in figures]
        if missing:
            raise ViewError(f"{path}: {port} lacks the figures {missing}")
    return figures, through, directions


# Comparison
# A figure is pessimistic when the view makes the top's timing worse than
# the partition's: a larger setup, hold or late arrival, or an earlier early
# arrival.

PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}


def group_of(port, direction, clocks):
    if SCAN_PORTS.match(port):
        return "scan and test"
    related = clocks.get(port)
    if not related:
        every = set().union(*clocks.values()) if clocks else set()
        related = every if len(every) == 1 else {"no clock"}
    return f"{direction}s, {', '.join(sorted(related))}"


def compare(corner, view_path, timing_path, optimism, pessimism):
    arcs, view_directions, clocks = view_arcs(view_path, corner)
    figures, through, timing_directions = port_timing(timing_path)
    failures = []

    view_ports = {port for port, direction in view_directions.items() if direction in ("input", "output")}
    ports = set(timing_directions)
    clock_ports = view_ports - ports
    if len(clock_ports) != 1:
        failures.append(f"{corner}: ports of the view without timing in the partition: {sorted(clock_ports)}")
    for port in sorted(ports - view_ports):
        failures.append(f"{corner}: port {port} is timed in the partition but missing from the view")
    for port in sorted(ports & view_ports):
        if view_directions[port] != timing_directions[port]:
            failures.append(f"{corner}: {port} is an {view_directions[port]} of the view and an {timing_directions[port]} of the partition")
    for port, start, value in through:
        failures.append(f"{corner}: path from {start} to {port} ({value} ps), which the view has no arc for")

    rows = {}
    for key, figure in sorted(figures.items()):
        port, quantity, transition, load = key
        group = group_of(port, timing_directions[port], clocks)
        row = rows.setdefault((group, quantity), {"compared": 0, "untimed": 0, "pessimistic": None, "optimistic": None})
        model = arcs.get(key)
        if figure is None and model is None:
            row["untimed"] += 1
            continue
        if figure is None:
            failures.append(f"{corner}: the view has a {quantity} {transition} arc on {port} that the partition does not time")
            continue
        if model is None:
            failures.append(f"{corner}: the partition times {quantity} {transition} on {port} "
                            f"({figure[0]:.1f} ps at {figure[1]}), the view has no arc")
            continue
        row["compared"] += 1
        error = PESSIMISTIC_SIGN[quantity] * (model - figure[0])
        place = f"{port} {transition}" + (f" {load:g} fF" if quantity in ("late", "early") else "")
        side = "pessimistic" if error >= 0 else "optimistic"
        if row[side] is None or abs(error) > abs(row[side][0]):
            row[side] = (error, place)
        if error > pessimism or -error > optimism:
            failures.append(f"{corner}: {quantity} {transition} of {port} at {load:g} fF is {model:.2f} ps in the view "
                            f"and {figure[0]:.2f} ps in the partition, {abs(error):.2f} ps {side}")
    for key in sorted(set(arcs) - set(figures)):
        port, quantity, transition, load = key
        failures.append(f"{corner}: the view's {quantity} {transition} arc on {port} has no figure in the partition's timing")
    return rows, failures


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 6 or (len(arguments) - 3) % 3:
        sys.exit(__doc__.strip())
    try:
        optimism, pessimism = float(arguments[0]), float(arguments[1])
    except ValueError:
        sys.exit(f"check_views: bounds {arguments[0]} and {arguments[1]} must be numbers")
    summary = arguments[2]
    runs = [arguments[index:index + 3] for index in range(3, len(arguments), 3)]

    header = f"{'corner':<7} {'group':<14} {'figure':<7} {'arcs':>5} {'untimed':>8} {'pessimistic':>12}  {'at':<24} {'optimistic':>11}  at"
    lines = [f"Timing views against the routed partition, at most {pessimism:g} ps pessimistic and {optimism:g} ps optimistic",
             "", header]
    failures = []
    for corner, view_path, timing_path in runs:
        try:
            rows, found = compare(corner, view_path, timing_path, optimism, pessimism)
        except (ViewError, OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue
        if not any(row["compared"] for row in rows.values()):
            failures.append(f"{corner}: no figure compared")
        failures.extend(found)
        for (group, quantity), row in sorted(rows.items()):
            cells = []
            for side in ("pessimistic", "optimistic"):
                worst = row[side]
                cells.append(("-", "-") if worst is None else (f"{abs(worst[0]):.2f}", worst[1]))
            lines.append(f"{corner:<7} {group:<14} {quantity:<7} {row['compared']:>5} {row['untimed']:>8} "
                         f"{cells[0][0]:>12}  {cells[0][1]:<24} {cells[1][0]:>11}  {cells[1][1]}")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    with open(summary, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lists the pins of a routed DEF by edge, north edge first, for the hand-off.

Usage: pin_list.py DEF PIN_LIST_CSV
"""

import csv
import io
import re
import sys

EDGES = ("north", "east", "south", "west")

# DEF orientations as the matrix that takes a pin's shape to the layout
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY = ("POWER", "GROUND")
NUMBER = re.compile(r"-?\d+$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


def read_header_and_pins(path):
    """Units, die area and the statements of the PINS section."""
    units = None
    die = None
    declared = None
    statements = []
    statement = ""
    inside = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise PinError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = corners
                elif line.startswith("PINS "):
                    fields = line.split()
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        raise PinError(f"{path}: cannot read the PINS line: {line.strip()}")
                    declared = int(fields[1])
                    inside = True
                continue
            if line.startswith("END PINS"):
                ended = True
                break
            statement += line
            while ";" in statement:
                head, _, statement = statement.partition(";")
                statements.append(head.split())
    if units is None or die is None:
        raise PinError(f"{path}: no units or die area")
    if not inside or not ended:
        raise PinError(f"{path}: no complete PINS section")
    if statement.strip():
        raise PinError(f"{path}: unterminated pin statement before END PINS: {statement.split()[:4]}")
    if len(statements) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, statements


def point(tokens, index, name):
    """The ( x y ) at index, and the index after it."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"] \
            or not NUMBER.match(tokens[index + 1]) or not NUMBER.match(tokens[index + 2]):
        raise PinError(f"pin {name}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(tokens):
    """Name, direction, use and the placed shapes of one pin statement."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinError(f"cannot read the pin statement '{' '.join(tokens[:6])}'")
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise PinError(f"pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            if tokens[index] not in DIRECTIONS:
                raise PinError(f"pin {name}: unknown direction {tokens[index]}")
            pin["direction"] = DIRECTIONS[tokens[index]]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = point(tokens, index, name)
            high, index = point(tokens, index, name)
            port["shapes"].append((layer, low, high))
        elif keyword == "UNPLACED":
            raise PinError(f"pin {name} has no placement")
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["place"] is not None:
                raise PinError(f"pin {name}: placement without a port of its own")
            origin, index = point(tokens, index, name)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise PinError(f"pin {name}: unknown orientation '{orientation}'")
            index += 1
            port["place"] = (origin, orientation)
        else:
            raise PinError(f"pin {name}: cannot read '+ {keyword}'")
    if pin["direction"] is None:
        raise PinError(f"pin {name} has no direction")
    if not pin["ports"] or not all(port["shapes"] for port in pin["ports"]):
        raise PinError(f"pin {name} has no shape")
    if not all(port["place"] for port in pin["ports"]):
        raise PinError(f"pin {name} has no placement")
    return pin


def placed_shape(shape, place):
    """A shape's layer and box on the die, in database units."""
    layer, (x0, y0), (x1, y1) = shape
    (origin_x, origin_y), orientation = place
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * u + b * v + origin_x, c * u + d * v + origin_y) for u in (x0, x1) for v in (y0, y1)]
    return layer, (min(u for u, _ in corners), min(v for _, v in corners),
                   max(u for u, _ in corners), max(v for _, v in corners))


def edge_of(box, die):
    touches = {"north": box[3] == die[3], "east": box[2] == die[2],
               "south": box[1] == die[1], "west": box[0] == die[0]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def list_pins(path):
    units, die, statements = read_header_and_pins(path)
    rows = {edge: [] for edge in EDGES}
    supplies = []
    for tokens in statements:
        try:
            pin = parse_pin(tokens)
        except IndexError:
            raise PinError(f"pin statement ends early: '{' '.join(tokens[:6])}'")
        shapes = [placed_shape(shape, port["place"]) for port in pin["ports"] for shape in port["shapes"]]
        if pin["use"] in SUPPLY:
            supplies.append((pin["name"], pin["direction"], sorted({layer for layer, _ in shapes}), len(shapes)))
            continue
        if len(shapes) != 1:
            raise PinError(f"pin {pin['name']} has {len(shapes)} shapes, expected 1")
        layer, box = shapes[0]
        edge = edge_of(box, die)
        if edge is None:
            raise PinError(f"pin {pin['name']} on {layer} at {[value / units for value in box]} sits on no single edge")
        along = (box[2] - box[0]) if edge in ("north", "south") else (box[3] - box[1])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        rows[edge].append((pin["name"], pin["direction"], layer, centre[0] / units, centre[1] / units, along / units))

    if not rows["north"]:
        raise PinError(f"{path}: no pin on the north edge")

    # North and south from west to east, east and west from south to north
    for edge in EDGES:
        key = 3 if edge in ("north", "south") else 4
        rows[edge].sort(key=lambda row: (row[key], row[0]))
    return rows, supplies


def groups(rows):
    """Runs of neighbouring pins of one bus or one port, west to east."""
    found = []
    for name, _, _, x, _, _ in rows:
        bus = BUS_BIT.match(name)
        base = bus.group(1) if bus else name
        if found and found[-1][0] == base:
            found[-1][1] += 1
            found[-1][3] = x
        else:
            found.append([base, 1, x, x])
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    def_path, output = sys.argv[1:]
    try:
        rows, supplies = list_pins(def_path)
    except (PinError, OSError, ValueError) as error:
        sys.exit(f"pin list: {error}")

    text = io.StringIO()
    text.write(f"# generated by scripts/pin_list.py from {def_path}\n")
    text.write("# x_um and y_um give the pin's centre, width_um its extent along the edge. North and "
               "south run west to east, east and west south to north.\n")
    for name, direction, layers, shapes in supplies:
        text.write(f"# supply {name} ({direction}): {shapes} shapes on {', '.join(layers)}, over the die, not listed\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["edge", "pin", "direction", "layer", "x_um", "y_um", "width_um"])
    for edge in EDGES:
        for name, direction, layer, x, y, width in rows[edge]:
            writer.writerow([edge, name, direction, layer, f"{x:.3f}", f"{y:.3f}", f"{width:.3f}"])
    with open(output, "w") as handle:
        handle.write(text.getvalue())

    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES if rows[edge])
    print(f"listed {counts} pins in {output}")
    print("north edge, west to east:")
    for base, count, first, last in groups(rows["north"]):
        print(f"  {base:<12} {count:>3} pins  x {first:8.3f} to {last:8.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Maps every SRAM macro of the routed netlists to its collar, BIST link, status bit and place.

Usage: collar_map.py TOP_NETLIST PARTITION_NETLIST MAP_CSV [--top-def DEF] [--partition-def DEF]

The places come from the final DEF of each level, build/LEVEL/final.def unless
given, and the macros' sizes from the kit's LEF under $PLATFORM_DIR/lef.
"""

import argparse
import csv
import io
import os
import re
import sys

TOP = "trencin_qos"
PARTITION = "qos_channel"
PARTITIONS = 4
MACROS = 14
STATUS = "BIST_STATUS.fail"

# Fail bits of the BIST status register by wrapper instance
STATUS_BITS = {f"u_chan{k}.u_payload_{side}": 2 * k + (side == "b")
               for k in range(PARTITIONS) for side in "ab"}
STATUS_BITS.update({f"u_cpl_fifo{k}.u_ram": 8 + k for k in range(PARTITIONS)})
STATUS_BITS.update({"u_stats.u_bytes_ram": 12, "u_stats.u_latency_ram": 13})

INSTANCE = re.compile(r"^ *(\w+) +\\?(\S+) *\(", re.MULTILINE)
PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"

# DEF orientations as the matrix that takes a master's x and y to the layout's
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.DOTALL)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class MapError(Exception):
    pass


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^module (\w+)", text, re.MULTILINE)
    if not found or found.group(1) != name:
        raise MapError(f"{path}: expected module {name}, found {found.group(1) if found else 'none'}")
    return text


def instances(text):
    return [(cell, name) for cell, name in INSTANCE.findall(text) if cell != "module"]


def macros(text, path):
    """Macro instances with their wrapper and the collar's fail flop."""
    cells = instances(text)
    names = {name for _, name in cells}
    found = []
    for cell, name in cells:
        if STANDARD_CELL.search(cell) or cell == PARTITION:
            continue
        wrapper, dot, rest = name.partition(".g_macro.")
        if not dot or rest != "u_macro":
            raise MapError(f"{path}: macro {name} ({cell}) sits in no memory wrapper")
        flops = sorted(other for other in names if other.startswith(f"{wrapper}.fail_q"))
        if len(flops) != 1:
            raise MapError(f"{path}: wrapper {wrapper} has {len(flops)} collar fail flops, expected 1")
        found.append((name, cell, wrapper, flops[0]))
    return found


def partitions(text, path):
    """Partition instances whose mbist_in and mbist_out reach nets of the top."""
    found = []
    for block in re.finditer(rf"^ *{PARTITION} +(\S+) *\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        pins = dict(re.findall(r"\.(mbist_in|mbist_out)\(([^()]*)\)", block.group(2)))
        for pin in ("mbist_in", "mbist_out"):
            net = pins.get(pin, "").strip()
            if not net or re.fullmatch(r"\d*'[bh][01xz]+", net):
                raise MapError(f"{path}: {pin} of {block.group(1)} is not connected to a net")
        found.append(block.group(1))
    expected = [f"u_chan{k}" for k in range(PARTITIONS)]
    if sorted(found) != expected:
        raise MapError(f"{path}: partition instances {sorted(found)}, expected {expected}")
    return sorted(found)


def read_placements(path, cells):
    """Die area and the placed components of a DEF whose cell is one of cells, in microns."""
    units = None
    die = None
    found = {}
    statement = ""
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"no placement: {error}")
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise MapError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = corners
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in cells:
                placed = COMPONENT.match(statement)
                if not placed:
                    raise MapError(f"{path}: {fields[1]} ({fields[2]}) is not placed")
                name, cell, _, x, y, orientation = placed.groups()
                if orientation not in ORIENTATIONS:
                    raise MapError(f"{path}: {name} has the unknown orientation {orientation}")
                found[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units, orientation)
            statement = ""
    if units is None or die is None or not inside:
        raise MapError(f"{path}: no units, die area or components")
    return [value / units for value in die], found


def macro_size(cell):
    path = os.path.join(os.environ.get("PLATFORM_DIR", PLATFORM_DIR), "lef", f"{cell}.lef")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MapError(f"no size for {cell}: {error}")
    size = re.search(rf"MACRO\s+{cell}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.DOTALL)
    if not size:
        raise MapError(f"{path}: no SIZE for {cell}")
    return float(size.group(1)), float(size.group(2))


def placed_box(x, y, orientation, width, height):
    """The transform of a master of width by height placed at x, y."""
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * u + b * v, c * u + d * v) for u in (0, width) for v in (0, height)]
    shift_x = x - min(u for u, _ in corners)
    shift_y = y - min(v for _, v in corners)
    return (a, b, c, d), shift_x, shift_y


def combined_orientation(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    for name, matrix in ORIENTATIONS.items():
        if matrix == product:
            return name
    raise MapError("orientations do not combine")


def place_rows(rows, top_def, partition_def):
    """Each row's place on the top's die and in its own level, in microns."""
    cells = {row[2] for row in rows}
    top_die, top_found = read_placements(top_def, cells | {PARTITION})
    partition_die, partition_found = read_placements(partition_def, cells)
    partition_width = partition_die[2] - partition_die[0]
    partition_height = partition_die[3] - partition_die[1]

    expected_top = {row[1] for row in rows if row[0] == TOP}
    expected_partition = {row[1].split("/", 1)[1] for row in rows if row[0] == PARTITION}
    for path, found, expected in ((top_def, top_found, expected_top), (partition_def, partition_found, expected_partition)):
        macros = {name for name, value in found.items() if value[0] != PARTITION}
        if macros != expected:
            raise MapError(f"{path}: placed macros {sorted(macros ^ expected)} do not match the netlist's")

    placed = []
    for row in rows:
        level, instance, cell = row[0], row[1], row[2]
        width, height = macro_size(cell)
        if level == TOP:
            found_cell, x, y, orientation = top_found[instance]
            chip = (x, y, orientation)
            local = chip
        else:
            copy, name = instance.split("/", 1)
            if copy not in top_found or top_found[copy][0] != PARTITION:
                raise MapError(f"{top_def}: partition {copy} is not placed")
            _, copy_x, copy_y, copy_orientation = top_found[copy]
            found_cell, x, y, orientation = partition_found[name]
            local = (x, y, orientation)

            # The macro's box inside the partition, turned with the copy
            inner, _, _ = placed_box(x, y, orientation, width, height)
            outer, shift_x, shift_y = placed_box(copy_x, copy_y, copy_orientation, partition_width, partition_height)
            a, b, c, d = outer
            box_width, box_height = (height, width) if inner[0] == 0 else (width, height)
            corners = [(x - partition_die[0] + u, y - partition_die[1] + v) for u in (0, box_width) for v in (0, box_height)]
            turned = [(a * u + b * v + shift_x, c * u + d * v + shift_y) for u, v in corners]
            chip = (min(u for u, _ in turned), min(v for _, v in turned), combined_orientation(outer, inner))
        if found_cell != cell:
            raise MapError(f"{instance} is {cell} in the netlist and {found_cell} in the layout")

        box_width, box_height = (height, width) if ORIENTATIONS[chip[2]][0] == 0 else (width, height)
        if chip[0] < top_die[0] or chip[1] < top_die[1] or chip[0] + box_width > top_die[2] or chip[1] + box_height > top_die[3]:
            raise MapError(f"{instance} at ({chip[0]:.3f}, {chip[1]:.3f}) {chip[2]} lies outside the die")
        placed.append(list(row) + [f"{chip[0]:.3f}", f"{chip[1]:.3f}", chip[2],
                                   f"{local[0]:.3f}", f"{local[1]:.3f}", local[2]])
    return placed


def build_rows(top_path, partition_path):
    top = read_module(top_path, TOP)
    partition = read_module(partition_path, PARTITION)
    channels = partitions(top, top_path)

    rows = []
    for macro, cell, wrapper, flop in macros(top, top_path):
        rows.append((TOP, macro, cell, wrapper, flop, "direct"))

    # The partition is a level of hierarchy in the top's netlist, so its
    # instance name is joined with a slash. Names inside it are flat.
    local = macros(partition, partition_path)
    for instance in channels:
        for macro, cell, wrapper, flop in local:
            link = f"serial link of {instance}, mbist_in and mbist_out"
            rows.append((PARTITION, f"{instance}/{macro}", cell, f"{instance}/{wrapper}", f"{instance}/{flop}", link))
    if len(rows) != MACROS:
        raise MapError(f"found {len(rows)} macros, expected {MACROS}")

    # Status bit of each wrapper, named as in the RTL
    wrappers = [row[3].replace("/", ".") for row in rows]
    unknown = [wrapper for wrapper in wrappers if wrapper not in STATUS_BITS]
    if unknown:
        raise MapError(f"no {STATUS} bit for the wrappers {unknown}")
    bits = [STATUS_BITS[wrapper] for wrapper in wrappers]
    if sorted(bits) != list(range(MACROS)):
        raise MapError(f"{STATUS} bits {sorted(bits)} do not cover 0 to {MACROS - 1} once each")
    return [list(row) + [f"{STATUS}[{bit}]"] for bit, row in sorted(zip(bits, rows))]


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[2].replace("Usage: ", ""))
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("output")
    parser.add_argument("--top-def", default=f"build/{TOP}/final.def")
    parser.add_argument("--partition-def", default=f"build/{PARTITION}/final.def")
    options = parser.parse_args()
    try:
        rows = build_rows(options.top_netlist, options.partition_netlist)
        rows = place_rows(rows, options.top_def, options.partition_def)
    except (MapError, OSError) as error:
        sys.exit(f"collar map: {error}")

    text = io.StringIO()
    text.write(f"# generated by scripts/collar_map.py from {options.top_netlist}, {options.partition_netlist}, "
               f"{options.top_def} and {options.partition_def}\n")
    text.write("# x_um, y_um: lower left corner of the macro on the top's die; level_*: in its own level's layout\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["level", "macro_instance", "macro_cell", "wrapper_instance",
                     "collar_fail_flop", "bist_link", "status_bit",
                     "x_um", "y_um", "orientation", "level_x_um", "level_y_um", "level_orientation"])
    writer.writerows(rows)
    with open(options.output, "w") as handle:
        handle.write(text.getvalue())
    print(f"mapped {len(rows)} macros to their collars and places in {options.output}")


if __name__ == "__main__":
    main()

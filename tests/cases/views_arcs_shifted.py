#!/usr/bin/env python3
"""Copies a partition timing view with a few arcs shifted past the check's bounds."""

import re
import sys

# pin, timing type, early group or not, tables, shift in ps
SHIFTS = [
    ("cmd_valid", "rising_edge", True, ("cell_rise", "cell_fall"), 3.0),
    ("req_valid", "hold_rising", False, ("rise_constraint", "fall_constraint"), -3.0),
    ("cpl_valid", "setup_rising", False, ("rise_constraint", "fall_constraint"), 12.0),
]


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


def shift_values(table, amount):
    def moved(found):
        numbers = [float(value) + amount for value in found.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', moved, table)


source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

for pin, kind, early, tables, amount in SHIFTS:
    found = re.search(rf'pin\("{re.escape(pin)}"\) {{', text)
    if not found:
        sys.exit(f"{source}: no pin {pin}")
    pin_end = block_end(text, found.start())
    position = found.end()
    changed = 0
    while True:
        timing = text.find("timing() {", position, pin_end)
        if timing < 0:
            break
        timing_end = block_end(text, timing)
        group = text[timing:timing_end]
        if f"timing_type : {kind};" in group and ("sdf_cond" in group) == early:
            for table in tables:
                start = group.find(f"{table}(")
                if start < 0:
                    continue
                end = block_end(group, start)
                group = group[:start] + shift_values(group[start:end], amount) + group[end:]
                changed += 1
            text = text[:timing] + group + text[timing_end:]
            pin_end += len(group) - (timing_end - timing)
            timing_end = timing + len(group)
        position = timing_end
    if not changed:
        sys.exit(f"{source}: no {kind} tables on {pin}")
    print(f"shifted {changed} {kind} tables of {pin}{' (early)' if early else ''} by {amount:+g} ps")

with open(target, "w") as handle:
    handle.write(text)

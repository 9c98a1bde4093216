#!/usr/bin/env python3
"""Copies a Liberty view with the setup arcs of one pin removed.

    view_setup_removed.py VIEW COPY PIN
"""
import re
import sys

source, copy, pin = sys.argv[1:4]
lines = open(source).read().split("\n")
out = []
inside_pin = False
removed = 0
index = 0
while index < len(lines):
    line = lines[index]
    if re.match(r'^\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{', line):
        inside_pin = True
    elif inside_pin and re.match(r'^\s*pin\(', line):
        inside_pin = False
    if inside_pin and re.match(r"^\s*timing\(\)\s*\{", line):
        # read the whole timing group and drop it if it is a setup arc
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        if any(re.match(r"^\s*timing_type\s*:\s*setup_", member) for member in group):
            removed += 1
        else:
            out.extend(group)
        continue
    out.append(line)
    index += 1
if removed == 0:
    raise SystemExit(f"no setup arc of {pin} in {source}")
open(copy, "w").write("\n".join(out))
print(f"removed {removed} setup arcs of {pin}")

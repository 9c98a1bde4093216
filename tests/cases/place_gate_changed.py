#!/usr/bin/env python3
"""Copies a netlist with the inverter that drives an output port made a buffer.

The port is the one named after the two files, else the first that an
inverter drives.
"""

import re
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else None
with open(source) as handle:
    text = handle.read()

outputs = set(re.findall(r"^ *output (?:\[\d+:\d+\] )?(\w+);", text, re.MULTILINE))

# We change a gate at a port, where the proof finds the difference in about
# a minute. With an AND gate deep in the logic changed instead, it had no
# answer after half an hour.
for gate in re.finditer(r"^( *)INVx\d+_(ASAP7_75t_[LRS]+) (\S+) \(\.A\([^()]*\),\s*\.Y\((\w+)[\[)]", text, re.MULTILINE):
    if gate.group(4) in outputs and port in (None, gate.group(4)):
        break
else:
    sys.exit(f"{source}: no inverter drives {port or 'an output port'}")

cell = f"BUFx2_{gate.group(2)}"
text = text[:gate.start()] + f"{gate.group(1)}{cell} {gate.group(3)} " + text[gate.end(3) + 1:]
with open(target, "w") as handle:
    handle.write(text)
print(f"made the inverter {gate.group(3)} on {gate.group(4)} a {cell}")

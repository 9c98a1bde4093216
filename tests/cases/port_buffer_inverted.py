#!/usr/bin/env python3
"""Copies a routed netlist with the buffer that drives an output port made an inverter."""

import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# The clock tree stage puts a buffer between every output port and the
# logic, so the gate at a port is a buffer in a routed netlist.
pattern = (r"^( *)BUFx\w+_(ASAP7_75t_[LRS]+) (\S+) \(\.A\([^()]*\),\s*\.Y\("
           + re.escape(port) + r"[\[)]")
gate = re.search(pattern, text, re.MULTILINE)
if not gate:
    sys.exit(f"{source}: no buffer drives {port}")

cell = f"INVx2_{gate.group(2)}"
text = text[:gate.start()] + f"{gate.group(1)}{cell} {gate.group(3)} " + text[gate.end(3) + 1:]
with open(target, "w") as handle:
    handle.write(text)
print(f"made the buffer {gate.group(3)} on {port} an inverter, {cell}")

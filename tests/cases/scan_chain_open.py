#!/usr/bin/env python3
"""Copies a netlist with the scan input of its middle scan flop tied low, so one chain is open."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not pins:
    sys.exit(f"{source}: no scan inputs")
middle = pins[len(pins) // 2]

text = text[:middle.start(1)] + "1'b0" + text[middle.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"tied scan input {len(pins) // 2} of {len(pins)}, on net {middle.group(1)}, low")

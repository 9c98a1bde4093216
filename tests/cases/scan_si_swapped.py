#!/usr/bin/env python3
"""Copies a netlist with the scan inputs of its first and last scan flop swapped."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# Only the kit's scan flops have an SI pin.
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(pins) < 2:
    sys.exit(f"{source}: fewer than two scan inputs")
first, last = pins[0], pins[-1]
if first.group(1) == last.group(1):
    sys.exit(f"{source}: the first and last scan inputs share a net")

text = (text[:first.start(1)] + last.group(1) + text[first.end(1):last.start(1)]
        + first.group(1) + text[last.end(1):])
with open(target, "w") as handle:
    handle.write(text)
print(f"swapped the scan inputs on nets {first.group(1)} and {last.group(1)}")

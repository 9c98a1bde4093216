#!/usr/bin/env python3
"""Copies a netlist with its last SRAM macro instance taken out."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# The kit's register files are the only macros of the design.
macros = [found for found in re.finditer(r"^ *(\w+) +\\?(\S+) *\(", text, re.MULTILINE)
          if found.group(1).startswith("fakeregfile_")]
if not macros:
    sys.exit(f"{source}: no macro instance")
macro = macros[-1]
end = text.index(");\n", macro.end()) + 3
with open(target, "w") as handle:
    handle.write(text[:macro.start()] + text[end:])
print(f"took out the macro {macro.group(2)} ({macro.group(1)})")

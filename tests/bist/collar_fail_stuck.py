#!/usr/bin/env python3
"""Copies a routed netlist with one collar's fail flag held at pass."""

import re
import sys

source, target, collar = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# The flag's flop keeps the collar's name, and synthesis gives it a Q or a QN
# output. The output net is cut from the flop and tied to the value of a clear
# flag, so the collar reports pass whatever its comparator sees.
flop = re.search(r"^ *\w+ \\" + re.escape(collar) + r"\.fail_q\S* +\(", text, re.MULTILINE)
if not flop:
    sys.exit(f"{source}: no fail flag flop of {collar}")
end = text.index(");", flop.end())
pins = text[flop.end():end]
output = re.search(r"\.(QN?)\(([^()\s]+)\)", pins)
if not output:
    sys.exit(f"{source}: the fail flag flop of {collar} has no connected output")
pin, net = output.groups()
cut = f"{net}_cut"
pins = pins[:output.start()] + f".{pin}({cut})" + pins[output.end():]
module_end = text.index("endmodule", end)
tie = f"  wire {cut};\n  assign {net} = 1'b{1 if pin == 'QN' else 0};\n"
text = text[:flop.end()] + pins + text[end:module_end] + tie + text[module_end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"cut {pin} of the fail flag flop of {collar} from {net} and tied {net} to pass")

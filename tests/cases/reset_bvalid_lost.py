#!/usr/bin/env python3
"""Copies the AXI4-Lite slave of an RTL folder with axil_bvalid left out of its reset."""

import pathlib
import sys

source, target = (pathlib.Path(name) for name in sys.argv[1:3])
text = (source / "top_axil_slave.sv").read_text()

line = "      axil_bvalid <= 1'b0;\n"
reset = "    if (!ctrl_rst_n) begin\n" + line
if reset not in text:
    sys.exit(f"{source}/top_axil_slave.sv: no reset of axil_bvalid")

target.mkdir(parents=True, exist_ok=True)
(target / "top_axil_slave.sv").write_text(text.replace(reset, reset[:-len(line)], 1))
print("left axil_bvalid out of the control reset")

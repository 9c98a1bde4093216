#!/usr/bin/env python3
"""Copies the top's func constraints with 300 ps more input delay on the requests."""

import pathlib
import re
import sys

source, target = (pathlib.Path(name) for name in sys.argv[1:3])
mode = (source / "func.sdc").read_text()
flow = (source / "flow.sdc").read_text()

include = f"source {source}/flow.sdc\n"
if mode.count(include) != 1:
    sys.exit(f"{source}/func.sdc: no single line '{include.strip()}'")

pattern = re.compile(r"^(set_input_delay \{\*\}\$core -max )([0-9.]+)( \[get_ports \{req_valid req_data\*\}\])$", re.MULTILINE)
found = pattern.findall(flow)
if len(found) != 1:
    sys.exit(f"{source}/flow.sdc: {len(found)} late input delays on the requests, not one")
delay = float(found[0][1]) + 300

target.mkdir(parents=True, exist_ok=True)
(target / "flow.sdc").write_text(pattern.sub(lambda match: f"{match[1]}{delay:g}{match[3]}", flow))
(target / "func.sdc").write_text(mode.replace(include, f"source {target}/flow.sdc\n"))
print(f"set the late input delay of the requests to {delay:g} ps")

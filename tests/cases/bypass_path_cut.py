#!/usr/bin/env python3
"""Copies a partition netlist with one bypass path of u_payload_b cut.

Usage: bypass_path_cut.py SOURCE TARGET [read|input]

read (the default) ties every functional load of bypass_q[5] low, so the
logic after the read port no longer sees it. input ties the flop's D low
instead. The scan chain through the flop stays whole in both.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_netlist as scan  # noqa: E402

FLOP = "u_payload_b.bypass_q[5]$_DFF_P_"


def leads_to_scan(netlist, net, seen=None):
    seen = seen or set()
    if net in seen:
        return False
    seen.add(net)
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if (scan.SCAN_FLOP.match(cell) and pin == "SI") or (scan.LATCH.match(cell) and pin == "D"):
            return True
        if (scan.BUFFER.match(cell) or scan.INVERTER.match(cell)) and leads_to_scan(netlist, netlist.net(instance, "Y"), seen):
            return True
    return False


def functional_loads(netlist, net):
    """Loads of a net off the scan path, past the buffers that the path shares."""
    cuts = []
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if (scan.SCAN_FLOP.match(cell) and pin == "SI") or (scan.LATCH.match(cell) and pin == "D"):
            continue
        output = netlist.net(instance, "Y")
        if (scan.BUFFER.match(cell) or scan.INVERTER.match(cell)) and leads_to_scan(netlist, output):
            cuts += functional_loads(netlist, output)
        else:
            cuts.append((instance, pin, net))
    return cuts


def tie_pin(text, instance, pin, net):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\b"
    statement = re.compile(r"^ *\w+ +" + name + r" *\(.*?\);", re.MULTILINE | re.DOTALL).search(text)
    if not statement:
        sys.exit(f"no instance {instance}")
    body = statement.group(0)
    written = net if re.fullmatch(r"\w+(\[\d+\])?", net) else "\\" + net + " "
    connection = "." + pin + "(" + written + ")"
    if body.count(connection) != 1:
        sys.exit(f"{instance} has no single {connection}")
    body = body.replace(connection, "." + pin + "(1'b0)")
    return text[:statement.start()] + body + text[statement.end():]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:3]
    side = sys.argv[3] if len(sys.argv) == 4 else "read"
    netlist = scan.Netlist(source, scan.PARTITION, scan.pin_directions())
    if FLOP not in netlist.cells:
        sys.exit(f"{source}: no {FLOP}")
    with open(source) as handle:
        text = handle.read()

    if side == "read":
        cuts = functional_loads(netlist, netlist.net(FLOP, "QN"))
    elif side == "input":
        cuts = [(FLOP, "D", netlist.net(FLOP, "D"))]
    else:
        sys.exit(__doc__.strip())
    if not cuts:
        sys.exit(f"{FLOP} has no {side} side to cut")
    for instance, pin, net in cuts:
        text = tie_pin(text, instance, pin, net)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"tied {len(cuts)} pins on the {side} side of {FLOP} low: "
          + ", ".join(f"{instance}/{pin}" for instance, pin, _ in cuts))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copies a routed netlist with one bypass path cut, by default bypass_q[5] of the partition's u_payload_b.

read (the default) ties every functional load of the bypass bit low, so the
logic after the read port no longer sees it. input ties the flop's D low
instead. The scan chain through the flop stays whole in both. A top netlist
needs the partition's netlist for the ports of its instances.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_netlist as scan  # noqa: E402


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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("side", nargs="?", choices=("read", "input"), default="read")
    parser.add_argument("--collar", default="u_payload_b", help="instance of the macro's collar")
    parser.add_argument("--bit", type=int, default=5)
    parser.add_argument("--partition", help="the partition's netlist, for a top netlist")
    arguments = parser.parse_args()

    directions = scan.pin_directions()
    try:
        if arguments.partition:
            partition = scan.Netlist(arguments.partition, scan.PARTITION, directions)
            netlist = scan.Netlist(arguments.source, "trencin_qos", directions, {scan.PARTITION: partition.ports})
        else:
            netlist = scan.Netlist(arguments.source, scan.PARTITION, directions)
    except scan.NetlistError as error:
        sys.exit(str(error))
    flop = f"{arguments.collar}.bypass_q[{arguments.bit}]$_DFF_P_"
    if flop not in netlist.cells:
        sys.exit(f"{arguments.source}: no {flop}")
    with open(arguments.source) as handle:
        text = handle.read()

    if arguments.side == "read":
        cuts = functional_loads(netlist, netlist.net(flop, "QN"))
    else:
        cuts = [(flop, "D", netlist.net(flop, "D"))]
    if not cuts:
        sys.exit(f"{flop} has no {arguments.side} side to cut")
    for instance, pin, net in cuts:
        text = tie_pin(text, instance, pin, net)

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"tied {len(cuts)} pins on the {arguments.side} side of {flop} low: "
          + ", ".join(f"{instance}/{pin}" for instance, pin, _ in cuts))


if __name__ == "__main__":
    main()

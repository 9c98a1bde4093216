#!/usr/bin/env python3
"""Scan description of one level's routed netlist for chip integration.

Usage: scan_description.py LEVEL NETLIST [PARTITION_NETLIST] OUTPUT
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist as scan  # noqa: E402

# Set by the chip's clock unit, not seen in the netlist
SCAN_CLOCK = "In shift and capture the chip drives every clock port from one scan clock, in phase, at up to 200 MHz."


def control_values(netlist, partition_values=None):
    """Values of scan_en and test_mode in shift and capture, from the pins they reach.

    scan_en must select SI at every scan flop in shift and D in capture.
    test_mode must open every clock gate through its test enable and hold
    every macro enable low, in both.
    """
    shift_enables = collections.Counter()
    gates = collections.Counter()
    for instance, cell in netlist.cells.items():
        if scan.SCAN_FLOP.match(cell):
            port, inverted = netlist.source(netlist.net(instance, "SE"))
            if port != "scan_en":
                raise scan.NetlistError(f"{netlist.path}: SE of {instance} comes from {port}, not scan_en")
            shift_enables[1 ^ inverted] += 1
        elif scan.CLOCK_GATE.match(cell):
            port, inverted = netlist.source(netlist.net(instance, "SE"))
            if port != "test_mode":
                raise scan.NetlistError(f"{netlist.path}: the test enable of {instance} comes from {port}")
            gates[1 ^ inverted] += 1

    blocks = collections.Counter()
    macros = [name for name, cell in netlist.cells.items() if cell.startswith("fakeregfile_")]
    for macro in macros:
        for pin in ("ren_in", "wen_in"):
            blocks[scan.macro_block(netlist, macro, pin)[2]] += 1

    reaches = {"scan_en": [], "test_mode": []}
    if shift_enables:
        reaches["scan_en"].append(f"{sum(shift_enables.values())} scan flop SE pins")
    if gates:
        reaches["test_mode"].append(f"{sum(gates.values())} clock gate test enables")
    if blocks:
        reaches["test_mode"].append(f"{sum(blocks.values())} enables of {len(macros)} macros")

    # A partition's pins count with the inversion between the top's port and them
    partitions = [name for name, cell in netlist.cells.items() if cell == scan.PARTITION]
    for instance in partitions:
        for signal, values in (("scan_en", shift_enables), ("test_mode", gates)):
            port, inverted = netlist.source(netlist.net(instance, signal))
            if port != signal:
                raise scan.NetlistError(f"{netlist.path}: {signal} of {instance} comes from {port}")
            values[partition_values[signal] ^ inverted] += 1
    if partitions:
        for signal in reaches:
            reaches[signal].append(f"{len(partitions)} partitions")

    for signal, values in (("scan_en", shift_enables), ("test_mode", gates + blocks)):
        if len(values) != 1:
            raise scan.NetlistError(f"{netlist.path}: {signal} needs {dict(values)} in shift, no single value")
    shift_en = next(iter(shift_enables))
    test = next(iter(gates + blocks))
    return {"scan_en": shift_en, "test_mode": test}, {
        "scan_en": (shift_en, 1 ^ shift_en, ", ".join(reaches["scan_en"])),
        "test_mode": (test, test, ", ".join(reaches["test_mode"])),
    }


def domain_runs(netlist, chain, inner_netlist=None):
    """Clock domains along a chain, scan_in side first, with their flop counts."""
    runs = []
    lockups = []
    position = 0
    for stage in chain.stages:
        if stage["kind"] == "partition":
            inner_runs, inner_lockups = domain_runs(inner_netlist, stage["inner"])
            for clock, count, _ in inner_runs:
                runs.append([top_clock(netlist, stage["instance"], clock), count,
                             f"{stage['instance']} chain {stage['chain']}"])
            for lockup in inner_lockups:
                lockups.append(dict(lockup, instance=f"{stage['instance']}/{lockup['instance']}",
                                    after=position + lockup["after"],
                                    **{side: top_clock(netlist, stage["instance"], lockup[side])
                                       for side in ("from", "to", "clock")}))
            position += stage["inner"].flops
            continue
        if stage["kind"] == "lockup":
            lockups.append({"after": position, "instance": stage["instance"], "cell": stage["cell"],
                            "clock": stage["clock"], "from": runs[-1][0] if runs else "", "run": len(runs)})
            continue
        if runs and runs[-1][0] == stage["clock"] and not runs[-1][2]:
            runs[-1][1] += 1
        else:
            runs.append([stage["clock"], 1, ""])
        position += 1
    for lockup in lockups:
        if "run" in lockup:
            run = lockup.pop("run")
            lockup["to"] = runs[run][0] if run < len(runs) else ""
    return runs, lockups


def top_clock(netlist, instance, clock):
    """A partition's clock and edge as the top's clock port and edge."""
    if not clock:
        return clock
    port, edge = clock.split(":")
    source, inverted = netlist.source(netlist.net(instance, port))
    if source is None or not netlist.is_port(source, "input"):
        raise scan.NetlistError(f"{netlist.path}: {port} of {instance} reaches no clock port")
    if inverted:
        edge = "fall" if edge == "rise" else "rise"
    return f"{source}:{edge}"


def latch_phase(cell, clock):
    port = clock.split(":")[0]
    return f"open while {port} {'low' if cell.startswith('DLL') else 'high'}"


def describe(level, netlist_path, partition_path):
    directions = scan.pin_directions()
    partition_values = None
    inner = None
    submodules = {}
    if level != scan.PARTITION:
        partition = scan.Netlist(partition_path, scan.PARTITION, directions)
        inner = scan.trace_chains(partition)
        partition_values, _ = control_values(partition)
        submodules = {scan.PARTITION: partition.ports}
    netlist = scan.Netlist(netlist_path, level, directions, submodules)
    inner_netlist = partition if level != scan.PARTITION else None
    chains = scan.trace_chains(netlist, inner)
    _, modes = control_values(netlist, partition_values)

    widths = {port: netlist.ports.get(port, ("", 0))[1] for port in ("scan_in", "scan_out")}
    if widths["scan_in"] != widths["scan_out"] or not widths["scan_in"]:
        raise scan.NetlistError(f"{netlist_path}: scan_in and scan_out are {widths['scan_in']} and "
                                f"{widths['scan_out']} bits wide")
    for chain in chains:
        if chain.flops > scan.CHAIN_LIMIT:
            raise scan.NetlistError(f"chain {chain.index} holds {chain.flops} flops, over {scan.CHAIN_LIMIT}")
        if chain.flops == 0:
            raise scan.NetlistError(f"chain {chain.index} holds no flop")

    sources = netlist_path + (f" and {partition_path}" if partition_path else "")
    lines = [f"# Scan description of {level}, generated by scripts/scan_description.py",
             f"# from {sources}",
             "",
             "[modes]",
             f"{'signal':<10} {'shift':<6} {'capture':<8} reaches"]
    for signal in ("scan_en", "test_mode"):
        shift, capture, reaches = modes[signal]
        lines.append(f"{signal:<10} {shift:<6} {capture:<8} {reaches}")
    lines += ["", "[clocks]", SCAN_CLOCK]

    all_lockups = []
    rows = []
    for chain in chains:
        runs, lockups = domain_runs(netlist, chain, inner_netlist)
        for lockup in lockups:
            all_lockups.append(dict(lockup, chain=chain.index))
        domains = ", ".join(f"{clock} {count}" + (f" ({where})" if where else "") for clock, count, where in runs)
        rows.append(f"{chain.index:<6} {chain.scan_in:<13} {chain.scan_out:<13} {chain.flops:<6} "
                    f"{'yes' if chain.inverted else 'no':<10} {len(lockups):<8} {domains}")
    lines += ["", "[chains]",
              "# Lengths count scan flops, so they are the shift cycles. An inverting chain",
              "# gives out the complement of what went in.",
              f"{'chain':<6} {'scan_in':<13} {'scan_out':<13} {'flops':<6} {'inverting':<10} {'lockups':<8} "
              "clock domains from scan_in"] + rows
    lines += ["", "[lockups]",
              f"{'chain':<6} {'after_flop':<11} {'instance':<24} {'cell':<20} {'from':<14} {'to':<14} phase"]
    for lockup in all_lockups:
        lines.append(f"{lockup['chain']:<6} {lockup['after']:<11} {lockup['instance']:<24} {lockup['cell']:<20} "
                     f"{lockup['from']:<14} {lockup['to']:<14} {latch_phase(lockup['cell'], lockup['clock'])}")
    total = sum(chain.flops for chain in chains)
    latches = "lockup latch" if len(all_lockups) == 1 else "lockup latches"
    lines += ["", f"# {len(chains)} chains, {total} scan flops, {len(all_lockups)} {latches}"]
    return "\n".join(lines) + "\n", len(chains), total, len(all_lockups)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    level, netlist_path = sys.argv[1:3]
    partition_path = sys.argv[3] if len(sys.argv) == 5 else None
    output = sys.argv[-1]
    if (level == scan.PARTITION) != (partition_path is None):
        sys.exit(__doc__.strip())
    try:
        text, chains, flops, lockups = describe(level, netlist_path, partition_path)
    except (scan.NetlistError, OSError) as error:
        sys.exit(f"scan description: {error}")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"described {chains} chains of {flops} scan flops with {lockups} lockup "
          f"{'latch' if lockups == 1 else 'latches'} in {output}")


if __name__ == "__main__":
    main()

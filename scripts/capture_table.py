#!/usr/bin/env python3
"""Scan cells around every macro of a routed netlist, for the scan capture testbench.

Usage: capture_table.py LEVEL NETLIST [PARTITION_NETLIST] FOLDER

At the top, each partition instance is simulated as a stand-in (standin.v)
whose chains are plain shift registers, so the table holds the top's own
macros only.
"""

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist as scan  # noqa: E402

FOLD_WIDTH = 16
MACRO = re.compile(r"^fakeregfile_(\d+)x(\d+)$")
MACROS = {"qos_channel": 2, "trencin_qos": 6}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def tied(netlist, net):
    source, _ = netlist.source(net)
    return source is not None and bool(re.search(r"\((TIEHI|TIELO)", source))


def fold_inputs(netlist, macro):
    """Macro inputs in the collar's fold order, with the fold bit each goes to.

    The fold takes {wdata, waddr, raddr, write select, read select}, bit 0
    first, and XORs input i into bypass bit i mod 16.
    """
    depth, width = map(int, MACRO.match(netlist.cells[macro]).groups())
    address = (depth - 1).bit_length()
    rows = []
    for label, pin in (("read_select", "ren_in"), ("write_select", "wen_in")):
        net, inverted, _ = scan.macro_block(netlist, macro, pin)
        rows.append({"name": label, "net": net, "probe": escaped(net), "inverted": inverted})
    for pin, bits in (("raddr_in", address), ("waddr_in", address), ("wdata_in", width)):
        for bit in range(bits):
            name = f"{pin}[{bit}]"
            net = netlist.net(macro, name)
            if net is None:
                raise scan.NetlistError(f"{netlist.path}: {macro} has no {name}")
            rows.append({"name": name, "net": net, "probe": f"{escaped(macro)}.{name}", "inverted": 0})
    for index, row in enumerate(rows):
        row["fold"] = index % FOLD_WIDTH
        row["tied"] = tied(netlist, row["net"])
    return rows


def bypass_flops(netlist, macro):
    wrapper = macro.split(".g_macro.")[0]
    found = {}
    pattern = re.compile(re.escape(wrapper) + r"\.bypass_q\[(\d+)\]\$")
    for name in netlist.scan_flops():
        match = pattern.match(name)
        if match:
            found[int(match.group(1))] = name
    if not found:
        raise scan.NetlistError(f"{netlist.path}: no bypass register for {macro}")
    return wrapper, found


def read_side(netlist, flop):
    """Flops that capture the bypass bit through the read select and the logic after it."""
    captured = netlist.fanout_flops([netlist.net(flop, "QN")])
    outputs = [net for net in reached_outputs(netlist, netlist.net(flop, "QN"))]
    if outputs:
        raise scan.NetlistError(f"{netlist.path}: {flop} reaches the output {outputs[0]} without a flop")
    return captured


def read_bits_unused(netlist, macro, bit):
    """True where the read data bits that the bypass bit stands in for reach only the collar's BIST compare.

    The bypass word repeats bypass_q[i] on every read bit j with j mod 16 = i,
    so such a bypass bit has no read side because the level reads none of
    those bits, and the chain alone observes it.
    """
    wrapper = macro.split(".g_macro.")[0]
    _, width = map(int, MACRO.match(netlist.cells[macro]).groups())
    nets = [netlist.net(macro, f"rdata_out[{index}]") for index in range(bit, width, FOLD_WIDTH)]
    if None in nets:
        raise scan.NetlistError(f"{netlist.path}: {macro} lacks read data bits of bypass_q[{bit}]")
    reached = netlist.fanout_flops(nets)
    return all(flop.startswith(f"{wrapper}.fail_q") for flop in reached)


def reached_outputs(netlist, start):
    seen = {start}
    pending = [start]
    while pending:
        net = pending.pop()
        if netlist.is_port(net, "output"):
            yield net
        for instance, _ in netlist.loads.get(net, []):
            if netlist.combinational(instance):
                for net_out, direction in netlist.pins[instance].values():
                    if direction == "output" and net_out not in seen:
                        seen.add(net_out)
                        pending.append(net_out)


def positions(chains, prefix=""):
    """Chain and position of every scan flop, partition flops under their instance."""
    where = {}
    for chain in chains:
        position = 0
        for stage in chain.stages:
            if stage["kind"] == "flop":
                where[prefix + stage["instance"]] = (chain.index, position)
                position += 1
            elif stage["kind"] == "partition":
                for inner_stage in stage["inner"].stages:
                    if inner_stage["kind"] == "flop":
                        where[f"{stage['instance']}/{inner_stage['instance']}"] = (chain.index, position)
                        position += 1
    return where


def macro_entries(netlist, scope):
    """Macros of one netlist with their inputs, bypass flops and read sides."""
    entries = []
    for macro in sorted(name for name, cell in netlist.cells.items() if MACRO.match(cell)):
        wrapper, flops = bypass_flops(netlist, macro)
        inputs = fold_inputs(netlist, macro)
        feeds = {}
        for row in inputs:
            feeds[row["name"]] = sorted(netlist.fanin_flops([row["net"]])[0])
        bypass = []
        for bit, flop in sorted(flops.items()):
            captured = sorted(read_side(netlist, flop))
            bypass.append({"bit": bit, "flop": flop, "captured": captured,
                           "unread": not captured and read_bits_unused(netlist, macro, bit)})
        entries.append({"name": f"{scope}.{wrapper}" if scope else wrapper, "scope": scope, "macro": macro,
                        "cell": netlist.cells[macro], "inputs": inputs, "feeds": feeds, "bypass": bypass})
    return entries


def flip_groups(units):
    """Packs bypass bits into flip patterns whose read sides share no flop."""
    groups = []
    for unit in units:
        unit["group"] = -1
    for unit in sorted((unit for unit in units if not unit["unread"]), key=lambda unit: -len(unit["cone"])):
        for group in groups:
            if not (group["cone"] & unit["cone"]) and unit["flop"] not in group["cone"] \
                    and not (unit["cone"] & group["flops"]):
                break
        else:
            group = {"cone": set(), "flops": set(), "units": []}
            groups.append(group)
        group["cone"] |= unit["cone"]
        group["flops"].add(unit["flop"])
        group["units"].append(unit)
        unit["group"] = groups.index(group)
    return len(groups)


def partition_pins(netlist, nets, forward):
    """Partition pins that the nets reach through combinational cells, toward their loads or their drivers."""
    found = set()
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        if forward:
            steps = netlist.loads.get(net, [])
        else:
            steps = [netlist.drivers[net]] if net in netlist.drivers else []
        for instance, pin in steps:
            if netlist.cells[instance] == scan.PARTITION:
                found.add(f"{instance}/{pin}")
            elif netlist.combinational(instance):
                for other, direction in netlist.pins[instance].values():
                    if direction == ("output" if forward else "input") and other not in seen:
                        seen.add(other)
                        pending.append(other)
    return found


def clock_gate_inputs(netlist, flop):
    """Enable nets of the clock gates between a flop and its clock port."""
    nets = []
    net = netlist.net(flop, "CLK")
    seen = set()
    while net in netlist.drivers and net not in seen:
        seen.add(net)
        driver, _ = netlist.drivers[net]
        if scan.CLOCK_GATE.match(netlist.cells[driver]):
            nets += [other for pin, (other, direction) in netlist.pins[driver].items()
                     if direction == "input" and pin != "CLK"]
            net = netlist.net(driver, "CLK")
        else:
            net = netlist.net(driver, "A")
    return nets


def clear_of_partitions(netlist, entries):
    """Fails where a top macro's capture passes through a partition instance.

    The stand-ins leave every partition output unknown, which could only turn
    such a macro's result into a failure, but the table should say why.
    Checked are the macro inputs and the bypass flops' D back to the flops,
    the bypass outputs forward to their read sides, the other inputs of those
    read sides, and the clock of every flop involved.
    """
    for entry in entries:
        flops = set()
        backward = [row["net"] for row in entry["inputs"]]
        forward = []
        for row in entry["bypass"]:
            flops.add(row["flop"])
            flops.update(row["captured"])
            backward += [netlist.net(flop, "D") for flop in [row["flop"]] + row["captured"]]
            forward.append(netlist.net(row["flop"], "QN"))
        for feeders in entry["feeds"].values():
            flops.update(feeders)
        for flop in sorted(flops):
            netlist.clock_of(flop)
            backward += clock_gate_inputs(netlist, flop)
        reached = partition_pins(netlist, backward, False) | partition_pins(netlist, forward, True)
        if reached:
            raise scan.NetlistError(f"{entry['name']}: its capture passes through the partition pin "
                                    f"{sorted(reached)[0]}, which the stand-in does not model")


def standin(partition, inner_chains, source):
    """The partition as its ports and chains only, for the top's run."""
    lines = [f"// Stand-in for {scan.PARTITION} in the top's scan capture, from {source}",
             f"module {scan.PARTITION} ("]
    ports = []
    for port, (kind, width) in sorted(partition.ports.items()):
        bits = f"[{width - 1}:0] " if width else ""
        ports.append(f"  {kind} logic {bits}{port}")
    lines += [",\n".join(ports), ");", ""]
    for chain in inner_chains:
        clocks = {stage["clock"] for stage in chain.stages if stage["kind"] != "partition"}
        if clocks != {"clk:rise"}:
            raise scan.NetlistError(f"{partition.path}: chain {chain.index} is clocked by {sorted(clocks)}, "
                                    "the stand-in by clk:rise only")
    lines.append("  // Chains shift with scan_en high and capture unknowns with it low")
    for chain in inner_chains:
        name = f"chain_{chain.index}"
        last = chain.flops - 1
        lines += [f"  logic [{last}:0] {name};",
                  f"  always @(posedge clk) {name} <= scan_en ? {{{name}[{last - 1}:0], scan_in[{chain.index}]}} : 'x;",
                  f"  assign scan_out[{chain.index}] = {'~' if chain.inverted else ''}{name}[{last}];"]
    lines += ["", "  // Everything else the partition drives is unknown"]
    for port, (kind, width) in sorted(partition.ports.items()):
        if kind == "output" and port != "scan_out":
            lines.append(f"  assign {port} = 'x;")
    lines += ["", "endmodule"]
    return "\n".join(lines) + "\n"


def build(level, netlist_path, partition_path):
    directions = scan.pin_directions()
    if level == scan.PARTITION:
        netlist = scan.Netlist(netlist_path, level, directions)
        chains = scan.trace_chains(netlist)
        where = positions(chains)
        entries = macro_entries(netlist, "")
        replacement = None
    else:
        partition = scan.Netlist(partition_path, scan.PARTITION, directions)
        netlist = scan.Netlist(netlist_path, level, directions, {scan.PARTITION: partition.ports})
        inner_chains = scan.trace_chains(partition)
        chains = scan.trace_chains(netlist, inner_chains)
        where = positions(chains)
        entries = macro_entries(netlist, "")
        clear_of_partitions(netlist, entries)
        replacement = standin(partition, inner_chains, partition_path)
    if len(entries) != MACROS[level]:
        raise scan.NetlistError(f"found {len(entries)} macros, expected {MACROS[level]}")

    units = []
    for index, entry in enumerate(entries):
        for row in entry["bypass"]:
            if not row["captured"] and not row["unread"]:
                raise scan.NetlistError(f"{entry['name']}: {row['flop']} is captured by no flop")
            for flop in [row["flop"]] + row["captured"]:
                if flop not in where:
                    raise scan.NetlistError(f"{flop} is on no chain")
            units.append({"macro": index, "bit": row["bit"], "flop": where[row["flop"]], "unread": row["unread"],
                          "cone": {where[flop] for flop in row["captured"]}, "row": row})
    groups = flip_groups(units)

    # The bench keys its lookups by chain, position and group in one int.
    if groups > 64 or max(len(chain.stages) for chain in chains) > 65535:
        raise scan.NetlistError(f"{groups} flip patterns or a chain too long for the bench's keys")
    return netlist, chains, entries, units, groups, where, replacement


def write_include(path, level, chains, entries, units, groups):
    inputs = [(index, row) for index, entry in enumerate(entries) for row in entry["inputs"]]
    observers = [(number, position) for number, unit in enumerate(units) for position in sorted(unit["cone"])]
    lengths = [chain.flops for chain in chains]

    def array(values):
        return "'{" + ",".join(str(value) for value in values) + "}"

    def strings(values):
        return "'{" + ",".join(f'"{value}"' for value in values) + "}"

    lines = []
    if level != scan.PARTITION:
        lines.append("`define SCAN_TOP")
    lines += [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int LENGTH[CHAINS] = {array(lengths)};",
        f"localparam int MACROS = {len(entries)};",
        f"localparam string MACRO_NAME[MACROS] = {strings(entry['name'] for entry in entries)};",
        f"localparam string MACRO_CELL[MACROS] = {strings(entry['cell'] for entry in entries)};",
        f"localparam int INPUTS = {len(inputs)};",
        f"localparam int INPUT_MACRO[INPUTS] = {array(index for index, _ in inputs)};",
        f"localparam int INPUT_FOLD[INPUTS] = {array(row['fold'] for _, row in inputs)};",
        f"localparam bit INPUT_INVERTED[INPUTS] = {array(row['inverted'] for _, row in inputs)};",
        f"localparam bit INPUT_TIED[INPUTS] = {array(int(row['tied']) for _, row in inputs)};",
        f"localparam string INPUT_NAME[INPUTS] = {strings(row['name'] for _, row in inputs)};",
        f"localparam int BYPASS = {len(units)};",
        f"localparam int BYPASS_MACRO[BYPASS] = {array(unit['macro'] for unit in units)};",
        f"localparam int BYPASS_BIT[BYPASS] = {array(unit['bit'] for unit in units)};",
        f"localparam int BYPASS_CHAIN[BYPASS] = {array(unit['flop'][0] for unit in units)};",
        f"localparam int BYPASS_POSITION[BYPASS] = {array(unit['flop'][1] for unit in units)};",
        f"localparam int BYPASS_GROUP[BYPASS] = {array(unit['group'] for unit in units)};",
        f"localparam bit BYPASS_UNREAD[BYPASS] = {array(int(unit['unread']) for unit in units)};",
        f"localparam int GROUPS = {groups};",
        f"localparam int OBSERVERS = {len(observers)};",
        f"localparam int OBSERVER_BYPASS[OBSERVERS] = {array(number for number, _ in observers)};",
        f"localparam int OBSERVER_CHAIN[OBSERVERS] = {array(position[0] for _, position in observers)};",
        f"localparam int OBSERVER_POSITION[OBSERVERS] = {array(position[1] for _, position in observers)};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_instance(path, netlist, entries):
    """The level under test with every data input on the bench's primary vector."""
    fixed = {"clk": "clk", "ctrl_clk": "clk", "rst_n": "1'b1", "ctrl_rst_n": "1'b1", "scan_en": "scan_en",
             "test_mode": "test_mode", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    primary = 0
    for port, (kind, width) in sorted(netlist.ports.items()):
        if port in fixed:
            connections.append(f"  .{port}({fixed[port]})")
        elif kind == "input":
            bits = max(width, 1)
            connections.append(f"  .{port}(primary[{primary + bits - 1}:{primary}])")
            primary += bits
    lines = [f"localparam int PRIMARY = {max(primary, 1)};",
             "logic [PRIMARY-1:0] primary = '0;",
             "",
             f"{netlist.module} dut (",
             ",\n".join(connections),
             ");",
             "",
             "// Macro inputs, read before the capture edge",
             "wire [INPUTS-1:0] probe;"]
    inputs = [(index, row) for index, entry in enumerate(entries) for row in entry["inputs"]]
    for number, (index, row) in enumerate(inputs):
        scope = f"{entries[index]['scope']}." if entries[index]["scope"] else ""
        lines.append(f"assign probe[{number}] = dut.{scope}{row['probe']};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, source, entries, where):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/capture_table.py from {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["macro", "cell", "side", "pin_or_bit", "fold_bit", "flop", "chain", "position"])
        for entry in entries:
            for row in entry["inputs"]:
                kind = "input tied" if row["tied"] else "input"
                flops = entry["feeds"][row["name"]] or [""]
                for flop in flops:
                    chain, position = where.get(flop, ("", ""))
                    writer.writerow([entry["name"], entry["cell"], kind, row["name"], row["fold"], flop, chain, position])
            for row in entry["bypass"]:
                chain, position = where[row["flop"]]
                writer.writerow([entry["name"], entry["cell"], "bypass", f"bypass_q[{row['bit']}]", row["bit"],
                                 row["flop"], chain, position])
                for flop in row["captured"]:
                    chain, position = where[flop]
                    writer.writerow([entry["name"], entry["cell"], "read", f"bypass_q[{row['bit']}]", row["bit"],
                                     flop, chain, position])


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    level, netlist_path = sys.argv[1:3]
    partition_path = sys.argv[3] if len(sys.argv) == 5 else None
    folder = sys.argv[-1]
    if (level == scan.PARTITION) != (partition_path is None) or level not in MACROS:
        sys.exit(__doc__.strip())
    try:
        netlist, chains, entries, units, groups, where, replacement = build(level, netlist_path, partition_path)
    except (scan.NetlistError, OSError) as error:
        sys.exit(f"capture table: {error}")

    os.makedirs(folder, exist_ok=True)
    write_include(os.path.join(folder, "capture.svh"), level, chains, entries, units, groups)
    write_instance(os.path.join(folder, "capture_dut.svh"), netlist, entries)
    write_table(os.path.join(folder, "table.csv"), netlist_path, entries, where)
    if replacement:
        with open(os.path.join(folder, "standin.v"), "w") as handle:
            handle.write(replacement)
    for entry in entries:
        present = [row["bit"] for row in entry["bypass"]]
        missing = [bit for bit in range(FOLD_WIDTH) if bit not in present]
        captured = {flop for row in entry["bypass"] for flop in row["captured"]}
        feeding = {flop for flops in entry["feeds"].values() for flop in flops}
        unread = [row["bit"] for row in entry["bypass"] if row["unread"]]
        note = f", bypass bits {missing} absent" if missing else ""
        note += f", bypass bits {unread} with no read side (read bits unused)" if unread else ""
        print(f"{entry['name']} ({entry['cell']}): {len(entry['inputs'])} inputs from {len(feeding)} scan flops, "
              f"{len(present)} bypass flops read by {len(captured)} scan flops{note}")
    if replacement:
        partitions = sum(cell == scan.PARTITION for cell in netlist.cells.values())
        print(f"the inputs, read sides and clocks of all {len(entries)} macros pass through none of the "
              f"{partitions} partitions, which are simulated as stand-ins")
    print(f"{len(units)} bypass flops in {groups} flip patterns, table in {folder}")


if __name__ == "__main__":
    main()

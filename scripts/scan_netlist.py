"""Routed netlist reader and scan chain tracing for the scan scripts."""

import glob
import os
import re

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PARTITION = "qos_channel"
CHAIN_LIMIT = 1400

STATEMENT = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^ *(input|output|wire) +(?:\[(\d+):(\d+)\] +)?(\\\S+|\w+) *;", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")

SCAN_FLOP = re.compile(r"^SDF(H|L)x\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_|^DHLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_directions():
    """Direction of every pin of the kit's cells and the macros, by cell."""
    directions = {}
    lefs = glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(PLATFORM_DIR, "lef", "fakeregfile_*.lef"))
    if not lefs:
        raise NetlistError(f"no cell LEF under {PLATFORM_DIR}/lef")
    for path in lefs:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    cell = words[1]
                    directions.setdefault(cell, {})
                elif len(words) >= 2 and words[0] == "PIN" and cell:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].lower()
    return directions


class Netlist:
    """One flat module: its ports, instances and the pins on every net."""

    def __init__(self, path, module, directions, submodules=None):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"^module (\w+)", text, re.MULTILINE)
        if not found or found.group(1) != module:
            raise NetlistError(f"{path}: expected module {module}, found {found.group(1) if found else 'none'}")
        self.module = module

        self.ports = {}
        for kind, high, low, name in DECLARATION.findall(text):
            if kind != "wire":
                width = int(high) - int(low) + 1 if high else 0
                self.ports[plain(name)] = (kind, width)

        # Instances, with bus pins split into bits
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        submodules = submodules or {}
        body = text[found.end():]
        for cell, name, connections in STATEMENT.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            if cell in submodules:
                known = {port: kind for port, (kind, _) in submodules[cell].items()}
            elif cell in directions:
                known = directions[cell]
            else:
                raise NetlistError(f"{path}: instance {name} is a {cell}, a cell with no pin directions")
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if pin not in known:
                    raise NetlistError(f"{path}: {name} ({cell}) has no pin {pin}")
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = (bit, known[pin])
                elif net:
                    pins[pin] = (plain(net), known[pin])
            self.pins[name] = pins
            for pin, (net, direction) in pins.items():
                if re.fullmatch(r"\d+'[bh][0-9a-fxz]+", net):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise NetlistError(f"{path}: no instances")

    def port_bits(self, port):
        kind, width = self.ports[port]
        return [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]

    def net(self, instance, pin):
        entry = self.pins[instance].get(pin)
        return entry[0] if entry else None

    def is_port(self, net, kind):
        base = re.sub(r"\[\d+\]$", "", net)
        return self.ports.get(base, ("", 0))[0] == kind

    def source(self, net):
        """Input port or undriven net behind buffers and inverters, with the inversions."""
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.is_port(net, "input"):
                return net, inverted
            if net not in self.drivers:
                return None, inverted
            instance, _ = self.drivers[net]
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(instance, "A")
            else:
                return f"{instance} ({cell})", inverted
        return None, inverted

    def clock_of(self, instance):
        """Clock port and active edge of a flop or latch, through the clock tree."""
        net = self.net(instance, "CLK")
        inverted = bool(re.match(r"^SDFL", self.cells[instance]))
        seen = set()
        while net and net not in seen:
            seen.add(net)
            if self.is_port(net, "input"):
                return f"{net}:{'fall' if inverted else 'rise'}"
            if net not in self.drivers:
                break
            driver, _ = self.drivers[net]
            cell = self.cells[driver]
            if CLOCK_GATE.match(cell):
                net = self.net(driver, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net(driver, "A")
            else:
                raise NetlistError(f"{self.path}: the clock of {instance} comes from {driver} ({cell})")
        raise NetlistError(f"{self.path}: the clock of {instance} reaches no input port")

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def combinational(self, instance):
        cell = self.cells[instance]
        return not (SCAN_FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell)
                    or cell.startswith("TAPCELL") or cell == PARTITION
                    or cell.startswith("fakeregfile_") or TIE.match(cell))

    def fanout_flops(self, nets):
        """Flops that capture from the nets through combinational cells only."""
        found = set()
        seen = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell):
                    if pin == "D":
                        found.add(instance)
                elif self.combinational(instance):
                    for out_net, direction in self.pins[instance].values():
                        if direction == "output" and out_net not in seen:
                            seen.add(out_net)
                            pending.append(out_net)
        return found

    def fanin_flops(self, nets):
        """Flops whose outputs reach the nets through combinational cells only."""
        found = set()
        ports = set()
        seen = set(nets)
        pending = list(nets)
        while pending:
            net = pending.pop()
            if self.is_port(net, "input"):
                ports.add(net)
                continue
            if net not in self.drivers:
                continue
            instance, _ = self.drivers[net]
            if SCAN_FLOP.match(self.cells[instance]):
                found.add(instance)
            elif self.combinational(instance):
                for in_net, direction in self.pins[instance].values():
                    if direction == "input" and in_net not in seen:
                        seen.add(in_net)
                        pending.append(in_net)
        return found, ports


def macro_block(netlist, macro, pin):
    """Select behind a macro enable, its inversion and the test_mode value that holds the enable low.

    The collar ANDs each enable with test_mode low, which synthesis maps to
    AND2 with test_mode inverted or to NOR2 with the select inverted.
    """
    gate, inverted = netlist.source(netlist.net(macro, pin))
    gate = gate.split(" ")[0] if gate else None
    cell = netlist.cells.get(gate, "")
    inputs = [net for net, direction in netlist.pins.get(gate, {}).values() if direction == "input"]
    blocks = [net for net in inputs if netlist.source(net)[0] == "test_mode"]
    others = [net for net in inputs if netlist.source(net)[0] != "test_mode"]
    if len(inputs) != 2 or len(blocks) != 1:
        raise NetlistError(f"{netlist.path}: {pin} of {macro} is not blocked by test_mode in one gate")
    block_inverted = netlist.source(blocks[0])[1]
    if re.match(r"^AND2x", cell) and block_inverted and not inverted:
        return others[0], 0, 1
    if re.match(r"^NOR2x", cell) and not block_inverted and not inverted:
        return others[0], 1, 1
    raise NetlistError(f"{netlist.path}: {pin} of {macro} comes from {gate} ({cell}), no known block")


class Chain:
    def __init__(self, index, scan_in):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = None
        self.stages = []
        self.inverted = 0

    @property
    def flops(self):
        return sum(stage["inner"].flops if stage["kind"] == "partition" else stage["kind"] == "flop"
                   for stage in self.stages)


def trace_chains(netlist, partition_chains=None):
    """Follows every chain from its scan_in bit to its scan_out bit.

    Each stage is a scan flop, a lockup latch or a whole chain of a partition
    instance. Buffers and inverters on the way are passed, and the chain's
    last stage must reach its scan_out bit through one AND gate with scan_en.
    """
    chains = []
    used = set()
    for index, port in enumerate(netlist.port_bits("scan_in")):
        chain = Chain(index, port)
        net = port
        parity = 0
        while True:
            target, parity = scan_successor(netlist, net, parity, chain)
            instance, pin = target
            if instance is None:
                chain.scan_out = pin
                break
            cell = netlist.cells[instance]
            if cell != PARTITION:
                if instance in used:
                    raise NetlistError(f"{netlist.path}: chain {index} runs into {instance} a second time")
                used.add(instance)
            stage = {"instance": instance, "cell": cell, "parity_in": parity}
            if SCAN_FLOP.match(cell):
                stage.update(kind="flop", clock=netlist.clock_of(instance))
                net = netlist.net(instance, "QN")
                parity ^= 1
            elif LATCH.match(cell):
                stage.update(kind="lockup", clock=netlist.clock_of(instance))
                net = netlist.net(instance, "Q")
            else:
                bit = int(re.search(r"\[(\d+)\]$", pin).group(1))
                inner = partition_chains[bit]
                stage.update(kind="partition", chain=bit, inner=inner)
                net = netlist.net(instance, f"scan_out[{bit}]")
                parity ^= inner.inverted
            stage["position"] = len(chain.stages)
            chain.stages.append(stage)
            if net is None:
                raise NetlistError(f"{netlist.path}: chain {index} ends open at {instance}")
        chain.inverted = parity
        expected = f"scan_out[{index}]"
        if chain.scan_out != expected:
            raise NetlistError(f"{netlist.path}: chain from {port} leaves at {chain.scan_out}, expected {expected}")
        chains.append(chain)

    # Every scan flop on exactly one chain
    on_chains = {stage["instance"] for chain in chains for stage in chain.stages if stage["kind"] == "flop"}
    missing = sorted(set(netlist.scan_flops()) - on_chains)
    if missing:
        raise NetlistError(f"{netlist.path}: {len(missing)} scan flops on no chain, the first {missing[0]}")
    return chains


def scan_successor(netlist, net, parity, chain):
    """Next scan stage behind a net: (instance, pin) and the path's inversion.

    The instance is None when the net reaches the chain's output port.
    """
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.is_port(current, "output") and re.sub(r"\[\d+\]$", "", current) == "scan_out":
            found.append(((None, current), inverted))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(((instance, pin), inverted))
            elif LATCH.match(cell) and pin == "D":
                found.append(((instance, pin), inverted))
            elif cell == PARTITION and pin.startswith("scan_in["):
                found.append(((instance, pin), inverted))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                pending.append((netlist.net(instance, "Y"), inverted ^ bool(INVERTER.match(cell))))
            elif re.match(r"^AND2x\d+_ASAP7_75t_", cell):
                other = netlist.net(instance, "B" if pin == "A" else "A")
                if netlist.source(other) == ("scan_en", 0):
                    pending.append((netlist.net(instance, "Y"), inverted))

    where = f"{netlist.path}: chain {chain.index} after {chain.stages[-1]['instance'] if chain.stages else chain.scan_in}"
    if not found:
        raise NetlistError(f"{where} reaches no scan input, latch or scan output")
    if len(found) > 1:
        names = ", ".join(target[0] or target[1] for target, _ in found[:4])
        raise NetlistError(f"{where} forks to {names}")
    return found[0]

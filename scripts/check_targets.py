#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 0.5
CHANNEL_LIMIT = 12.0
CHAIN_COUNT = {"qos_channel": 8, "trencin_qos": 4}
CHAIN_LIMIT = 1350
CHANNEL_FRACTION = 0.4
MACRO_FRONT = 10.0
ITEMS = {
    "qos_channel": ["utilization", "keepouts", "pins", "macros", "layers", "scan"],
    "trencin_qos": ["keepouts", "channels", "pins", "macros", "layers", "scan"],
}

# Top north edge, west to east, buses from their highest bit down
TOP_NORTH = (
    [("req_valid", 1), ("req_ready", 1), ("req_data", 80),
     ("rsp_valid", 1), ("rsp_ready", 1), ("rsp_data", 40)]
    + [item for channel in range(4) for item in (
        (f"cmd{channel}_valid", 1), (f"cmd{channel}_data", 48),
        (f"cpl{channel}_valid", 1), (f"cpl{channel}_data", 10))]
)
TOP_WEST = re.compile(r"^(axil_.*|scan_.*|test_mode|clk|ctrl_clk|rst_n|ctrl_rst_n)$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


def bus_names(base, width):
    if width == 1:
        return [base]
    return [f"{base}[{bit}]" for bit in range(width - 1, -1, -1)]


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes, classes and pin directions

def read_lef(path, masters, sites):
    with open(path) as source:
        lines = source.read().splitlines()
    macro = None
    pin = None
    site = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and macro is None:
            site = words[1]
        elif words[0] == "SIZE" and macro is None and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif words[0] == "MACRO":
            macro = {"class": "", "width": None, "height": None, "pins": {}}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["width"] = float(words[1])
            macro["height"] = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "INPUT"
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and macro is not None and words[1] in masters and masters[words[1]] is macro:
            macro = None


# DEF: die, rows, components, pins, blockages and nets

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, sites):
    with open(path) as source:
        text = source.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0\s*;", text, re.M):
        site = match.group(1)
        if site not in sites:
            raise CheckError(f"{path}: row site {site} not in the LEFs")
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + sites[site][1]))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path}: a row is not a single horizontal run")
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: component statement not understood: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[unescape(name)] = {"master": master, "x": int(place.group(2)) / scale,
                                          "y": int(place.group(3)) / scale, "orient": place.group(4)}
        elif "UNPLACED" in rest:
            components[unescape(name)] = {"master": master, "x": None, "y": None, "orient": None}
        else:
            raise CheckError(f"{path}: component {name} has no placement")
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS") or []:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: pin statement not understood: {statement[:80]}")
        name = unescape(match.group(1))
        if "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(2)), int(place.group(3))
        if place.group(4) not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{path}: pin {name} has orientation {place.group(4)}, not handled")
        sign = -1 if place.group(4) in ("S", "FS") else 1
        xs = sorted((px + sign * x0, px + sign * x1))
        ys = sorted((py + sign * y0, py + sign * y1))
        pins[name] = {"layer": layer.group(1), "box": (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)}
    design["pins"] = pins

    blockages = []
    for statement in def_statements(text, "BLOCKAGES") or []:
        match = re.match(r"-\s+PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            blockages.append([int(value) / scale for value in match.groups()])
    design["blockages"] = blockages

    nets = {}
    wire_layers = {}
    for statement in def_statements(text, "NETS") or []:
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: net statement not understood: {statement[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", rest):
            wire_layers[layer] = wire_layers.get(layer, 0) + 1
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


# Settings: sourced in tclsh, every variable printed as name and value

def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version errorCode errorInfo auto_index}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{path}: tclsh failed: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def box_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Checker:
    def __init__(self, level, design, masters, settings, limits):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.results = []

    def report(self, item, passed, detail):
        self.results.append((item, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    def master(self, component):
        name = component["master"]
        if name not in self.masters:
            raise CheckError(f"no LEF for master {name}")
        return self.masters[name]

    def macros(self):
        return {name: component for name, component in self.design["components"].items()
                if self.master(component)["class"].startswith("BLOCK")}

    def cells(self):
        return {name: component for name, component in self.design["components"].items()
                if self.master(component)["class"].startswith("CORE")}

    def core_box(self):
        rows = self.design["rows"]
        if not rows:
            raise CheckError("the DEF has no rows")
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    def check_utilization(self):
        unplaced = [name for name, component in self.design["components"].items() if component["x"] is None]
        if unplaced:
            self.report("utilization", False, f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
            return
        core = self.core_box()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for component in self.design["components"].values():
            master = self.master(component)
            if re.match(r"(FILLER|DECAP)", component["master"]):
                continue
            used += master["width"] * master["height"]
        utilization = 100.0 * used / core_area
        # The partition's outline is fixed in its settings; the utilization
        # that the netlist gives in it must meet the target.
        outline = (float(self.settings["die_width"]), float(self.settings["die_height"]))
        die = self.design["die"]
        die_size = (die[2] - die[0], die[3] - die[1])
        same_outline = all(abs(a - b) < 0.001 for a, b in zip(outline, die_size))
        passed = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and same_outline
        self.report("utilization", passed,
                    f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
                    f"target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}, die {die_size[0]:.3f} x {die_size[1]:.3f} um, "
                    f"outline setting {outline[0]:g} x {outline[1]:g} um")

    def check_keepouts(self):
        halo = float(self.settings["macro_halo"])
        macros = self.macros()
        if not macros:
            self.report("keepouts", False, "no macros found")
            return
        violations = []
        macro_boxes = [component_box(component, self.masters) for component in macros.values()]
        for name, component in self.cells().items():
            box = component_box(component, self.masters)
            for macro_box in macro_boxes:
                kept = (macro_box[0] - halo + 0.001, macro_box[1] - halo + 0.001,
                        macro_box[2] + halo - 0.001, macro_box[3] + halo - 0.001)
                if box_overlap(box, kept):
                    violations.append(name)
                    break
        self.report("keepouts", not violations,
                    f"{len(violations)} cells within {halo} um of {len(macros)} macros"
                    + (f", such as {violations[0]}" if violations else ""))

    def check_channels(self):
        partitions = sorted(((name, component) for name, component in self.macros().items()
                             if component["master"] == "qos_channel"), key=lambda item: item[1]["x"])
        names = [name for name, _ in partitions]
        problems = []
        if names != ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]:
            problems.append(f"partitions west to east are {names}")
        boxes = [component_box(component, self.masters) for _, component in partitions]
        if len({round(box[1], 3) for box in boxes}) > 1:
            problems.append("partitions are not in one row")
        if boxes and min(box[1] for box in boxes) > self.core_box()[1] + 0.01 and min(box[1] for box in boxes) > self.design["die"][1] + 5:
            problems.append("partitions are not on the south edge")
        widths = []
        cells = [component_box(component, self.masters) for component in self.cells().values()]
        for west, east in zip(boxes, boxes[1:]):
            channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
            widths.append(channel[2] - channel[0])
            if channel[2] - channel[0] > CHANNEL_LIMIT:
                problems.append(f"channel at x {channel[0]:.2f} is {channel[2] - channel[0]:.2f} um wide")
            inside = sum(1 for box in cells if box_overlap(box, channel))
            if inside:
                problems.append(f"{inside} cells in the channel at x {channel[0]:.2f}")
            if not any(blockage[0] <= channel[0] + 0.001 and blockage[2] >= channel[2] - 0.001
                       for blockage in self.design["blockages"]):
                problems.append(f"no placement blockage over the channel at x {channel[0]:.2f}")
        setting = float(self.settings["channel_width"])
        if setting > CHANNEL_LIMIT:
            problems.append(f"channel_width setting {setting} over {CHANNEL_LIMIT}")
        if len(boxes) != 4:
            problems.append(f"{len(boxes)} partitions placed")
        self.report("channels", not problems,
                    "; ".join(problems) if problems else
                    f"widths {', '.join(f'{width:.3f}' for width in widths)} um, limit {CHANNEL_LIMIT:g}, no cells")

    def edge_of(self, box):
        die = self.design["die"]
        if abs(box[3] - die[3]) < 0.001:
            return "north"
        if abs(box[1] - die[1]) < 0.001:
            return "south"
        if abs(box[0] - die[0]) < 0.001:
            return "west"
        if abs(box[2] - die[2]) < 0.001:
            return "east"
        return "inside"

    def check_pins(self):
        pins = self.design["pins"]
        if not pins:
            self.report("pins", False, "the DEF has no signal pins")
            return
        problems = []
        unplaced = [name for name, pin in pins.items() if pin is None]
        if unplaced:
            problems.append(f"{len(unplaced)} pins without a shape, such as {unplaced[0]}")
        placed = {name: pin for name, pin in pins.items() if pin is not None}
        if self.level == "qos_channel":
            expected = []
            for base in self.settings["pin_order"].split():
                bits = sorted((name for name in pins if re.fullmatch(rf"{re.escape(base)}(\[\d+\])?", name)),
                              key=lambda name: -int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
                if not bits:
                    problems.append(f"no port for {base} of the pin order")
                expected += bits
            north = set(expected)
            others = set(pins) - north
            if others:
                problems.append(f"{len(others)} ports outside the pin order, such as {sorted(others)[0]}")
        else:
            expected = [name for base, width in TOP_NORTH for name in bus_names(base, width)]
            north = set(expected)
            for name in pins:
                if name not in north and not TOP_WEST.match(name):
                    problems.append(f"port {name} has no side")
        for name, pin in placed.items():
            side = self.edge_of(pin["box"])
            wanted = "north" if name in north else "west"
            if side != wanted:
                problems.append(f"{name} is on the {side} edge, not the {wanted}")
        missing = [name for name in expected if name not in placed]
        if missing:
            problems.append(f"{len(missing)} expected pins missing, such as {missing[0]}")
        order = [name for name in expected if name in placed]
        centers = [(placed[name]["box"][0] + placed[name]["box"][2]) / 2 for name in order]
        for index in range(1, len(order)):
            if centers[index] <= centers[index - 1]:
                problems.append(f"{order[index]} at x {centers[index]:.3f} is west of {order[index - 1]} at x {centers[index - 1]:.3f}")
                break
        if self.level == "trencin_qos" and order:
            die = self.design["die"]
            split = die[0] + (1 - CHANNEL_FRACTION) * (die[2] - die[0])
            channel_pins = [name for name in order if re.match(r"(cmd|cpl)\d", name)]
            west_of_split = [name for name in channel_pins if (placed[name]["box"][0] + placed[name]["box"][2]) / 2 < split]
            if west_of_split:
                problems.append(f"{len(west_of_split)} channel pins west of the east two fifths at x {split:.2f}, such as {west_of_split[0]}")
        self.report("pins", not problems,
                    "; ".join(problems[:4]) + (f" (and {len(problems) - 4} more)" if len(problems) > 4 else "") if problems else
                    f"{len(order)} pins on the north edge in order"
                    + (f", {len(placed) - len(order)} on the west" if self.level == "trencin_qos" else ""))

    def check_macros(self):
        macros = self.macros()
        kit_macros = {name: component for name, component in macros.items() if component["master"].startswith("fakeregfile")}
        if not kit_macros:
            self.report("macros", False, "no memory macros found")
            return
        problems = []
        core = self.core_box()
        boxes = {name: component_box(component, self.masters) for name, component in macros.items()}
        for name, component in macros.items():
            if component["orient"] not in ("N", "FN"):
                problems.append(f"{name} is {component['orient']}, not R0 or MY")
        for name, component in kit_macros.items():
            if component["orient"] not in ("N", "FN"):
                continue
            box = boxes[name]
            # the kit's register files have every pin on their R0 west edge
            if component["orient"] == "N":
                front = box[0] - core[0]
                for other, other_box in boxes.items():
                    if other != name and other_box[2] <= box[0] and other_box[1] < box[3] and box[1] < other_box[3]:
                        front = min(front, box[0] - other_box[2])
            else:
                front = core[2] - box[2]
                for other, other_box in boxes.items():
                    if other != name and other_box[0] >= box[2] and other_box[1] < box[3] and box[1] < other_box[3]:
                        front = min(front, other_box[0] - box[2])
            if front < MACRO_FRONT:
                problems.append(f"{name} has {front:.2f} um of core in front of its pins")
                continue
            halo = float(self.settings["macro_halo"])
            if component["orient"] == "N":
                facing = (box[0] - MACRO_FRONT, box[1], box[0] - halo, box[3])
            else:
                facing = (box[2] + halo, box[1], box[2] + MACRO_FRONT, box[3])
            covered = 0.0
            for row in self.design["rows"]:
                width = min(row[2], facing[2]) - max(row[0], facing[0])
                height = min(row[3], facing[3]) - max(row[1], facing[1])
                if width > 0 and height > 0:
                    covered += width * height
            share = covered / ((facing[2] - facing[0]) * (facing[3] - facing[1]))
            if share < 0.5:
                problems.append(f"rows cover {100 * share:.0f}% of the {MACRO_FRONT:g} um in front of {name}'s pins")
        self.report("macros", not problems,
                    "; ".join(problems) if problems else
                    f"{len(macros)} macros in R0 or MY, each memory's pins facing {MACRO_FRONT:g} um or more of rows")

    def check_layers(self):
        top = self.limits.get("routing", {}).get("top_layer")
        if top not in LAYER_ORDER:
            self.report("layers", False, f"no routing.top_layer in the limits ({top})")
            return
        ceiling = LAYER_ORDER.index(top)
        problems = []
        signal = self.settings.get("signal_layers", "").split()
        clock = self.settings.get("clock_layers", "").split()
        for name, layers in (("signal_layers", signal), ("clock_layers", clock)):
            if len(layers) != 2 or any(layer not in LAYER_ORDER for layer in layers):
                problems.append(f"setting {name} is '{' '.join(layers)}'")
            elif LAYER_ORDER.index(layers[1]) > ceiling:
                problems.append(f"setting {name} reaches {layers[1]} above {top}")
        for name, pin in self.design["pins"].items():
            if pin and LAYER_ORDER.index(pin["layer"]) > ceiling:
                problems.append(f"pin {name} on {pin['layer']}")
        if not any(self.design["pins"].values()):
            problems.append("the DEF has no placed signal pins")
        wires = self.design["wire_layers"]
        for layer, count in wires.items():
            if layer not in LAYER_ORDER:
                problems.append(f"wire layer {layer} not known")
            elif LAYER_ORDER.index(layer) > ceiling:
                problems.append(f"{count} signal wire segments on {layer}")
        detail = (f"settings {'-'.join(signal)}, pins and {sum(wires.values())} routed segments within {top}"
                  if wires else f"settings {'-'.join(signal)} and pins within {top}; no signal wires in this DEF yet")
        self.report("layers", not problems, "; ".join(problems[:4]) if problems else detail)

    def check_scan(self):
        components = self.design["components"]
        nets = self.design["nets"]
        pin_net = {}
        for net, connections in nets.items():
            for connection in connections:
                pin_net[connection] = net
        plain = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
        scan_flops = [name for name, component in components.items() if re.match(r"SDF", component["master"])]
        problems = []
        if plain:
            problems.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
        if not scan_flops:
            problems.append("no scan flops")
        wanted = CHAIN_COUNT[self.level]
        if int(self.settings.get("scan_chains", -1)) != wanted or int(self.settings.get("scan_chain_limit", -1)) > CHAIN_LIMIT:
            problems.append(f"settings give {self.settings.get('scan_chains')} chains of at most {self.settings.get('scan_chain_limit')}")
        stitched = [name for name in scan_flops if (name, "SI") in pin_net]
        if scan_flops and not stitched:
            problems.append(f"chains not stitched: no SI pin of {len(scan_flops)} scan flops is connected")
            self.report("scan", False, "; ".join(problems))
            return

        lengths = []
        seen = set()
        for chain in range(wanted):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            count = 0
            ended = False
            steps = 0
            while net is not None and steps < len(components) + 10:
                steps += 1
                # the next stage may sit behind buffers, inverters, a lockup latch or the output gate
                frontier = [net]
                visited = set()
                following = None
                while frontier and following is None and not ended:
                    current = frontier.pop(0)
                    if current in visited:
                        continue
                    visited.add(current)
                    connections = nets.get(current, [])
                    if ("PIN", f"scan_out[{chain}]") in connections:
                        ended = True
                        break
                    for instance, pin in connections:
                        if instance == "PIN" or instance not in components:
                            continue
                        master = components[instance]["master"]
                        if pin == "SI" and master.startswith("SDF"):
                            if instance in seen:
                                problems.append(f"chain {chain} passes {instance} twice")
                                frontier = []
                                break
                            seen.add(instance)
                            count += 1
                            following = pin_net.get((instance, "QN"))
                            break
                        through = pin in ("A", "D") or (master.startswith("AND2") and pin == "B")
                        if re.match(r"(BUF|HB|INV|DLL|DHL|AND2)", master) and self.masters[master]["pins"].get(pin) == "INPUT" and through:
                            outputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "OUTPUT"]
                            if len(outputs) == 1 and (instance, outputs[0]) in pin_net:
                                frontier.append(pin_net[(instance, outputs[0])])
                if ended or following is None:
                    break
                net = following
            if not ended:
                problems.append(f"chain {chain} does not reach scan_out[{chain}] (stopped after {count} flops)")
            elif count > CHAIN_LIMIT:
                problems.append(f"chain {chain} has {count} flops, over {CHAIN_LIMIT}")
            lengths.append(count)
        unchained = len(scan_flops) - len(seen)
        if unchained:
            problems.append(f"{unchained} scan flops on no chain")
        self.report("scan", not problems,
                    "; ".join(problems[:4]) if problems else f"{wanted} chains of {', '.join(map(str, lengths))} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("--build", help="build folder, default build")
    parser.add_argument("--def", dest="def_path", help="placed DEF, default BUILD/LEVEL/4_place.def")
    parser.add_argument("--settings", help="default flow/LEVEL/settings.tcl")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="further LEF")
    parser.add_argument("--only", help="comma-separated items of the level: " + "; ".join(
        f"{level}: {', '.join(items)}" for level, items in ITEMS.items()))
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = args.build or os.path.join(root, "build")
    def_path = args.def_path or os.path.join(build, args.level, "4_place.def")
    settings_path = args.settings or os.path.join(root, "flow", args.level, "settings.tcl")
    limits_path = args.limits or os.path.join(root, "signoff", f"{args.level}.limits.toml")
    items = ITEMS[args.level] if not args.only else args.only.split(",")
    unknown = [item for item in items if item not in ITEMS[args.level]]
    if unknown:
        parser.error(f"unknown items {unknown}")

    try:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
        # the partition's abstract is needed only once a DEF places it
        abstract = os.path.join(build, "qos_channel", "abstract", "qos_channel.lef")
        if args.level == "trencin_qos" and os.path.exists(abstract):
            lefs.append(abstract)
        lefs += args.lef
        lefs.insert(0, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
        masters = {}
        sites = {}
        for lef in lefs:
            if not os.path.exists(lef):
                raise CheckError(f"LEF {lef} not found")
            read_lef(lef, masters, sites)
        if not os.path.exists(def_path):
            raise CheckError(f"DEF {def_path} not found")
        design = read_def(def_path, sites)
        settings = read_settings(settings_path)
        with open(limits_path, "rb") as source:
            limits = tomllib.load(source)
        checker = Checker(args.level, design, masters, settings, limits)
        print(f"Checking {args.level} in {def_path}")
        for item in items:
            try:
                getattr(checker, f"check_{item}")()
            except (CheckError, KeyError, ValueError) as error:
                checker.report(item, False, f"could not be checked: {error}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        return 1

    # An item listed in signoff/pending as targets_LEVEL_ITEM stays a miss,
    # printed as open, and does not fail the run.
    listed = read_pending(os.path.join(root, "signoff", "pending"))
    passed = sum(1 for result in checker.results if result[1])
    open_items = [result[0] for result in checker.results
                  if not result[1] and f"targets_{args.level}_{result[0]}" in listed]
    failed = len(checker.results) - passed - len(open_items)
    for item in open_items:
        print(f"OPEN {item}: listed in signoff/pending as targets_{args.level}_{item}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not checker.results else 0


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())

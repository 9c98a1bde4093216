#!/usr/bin/env python3
"""Checks that a level's timing views hold an arc for every port.

Every input other than a clock must have a setup and a hold arc to a clock,
and every output a clock-to-output arc. Ports may be excused from setup or
from every arc by name (with [N:M] ranges), and an excuse that matches no port
or a port that has the arcs anyway fails too, so the list stays true.

    check_view_arcs.py SUMMARY VIEW... [--no-setup NAMES] [--no-arcs NAMES]
"""
import argparse
import re
import sys


def expand(names):
    ports = set()
    for name in names.split(",") if names else []:
        name = name.strip()
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{base}[{bit}]")
        elif name:
            ports.add(name)
    return ports


def read_view(path):
    """Returns {pin: (direction, {timing types}, is clock)} for each pin."""
    pins = {}
    stack = []
    group_re = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as view:
        for line in view:
            group = group_re.match(line)
            if group:
                stack.append((group.group(1), group.group(2)))
                if group.group(1) == "pin":
                    pins.setdefault(group.group(2), ["", set(), False])
            else:
                attribute = attribute_re.match(line)
                if attribute and stack:
                    pin = next((name for kind, name in reversed(stack) if kind == "pin"), None)
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if pin is not None:
                        if key == "direction" and stack[-1][0] == "pin":
                            pins[pin][0] = value
                        elif key == "timing_type" and stack[-1][0] == "timing":
                            pins[pin][1].add(value)
                        elif key == "clock" and value == "true":
                            pins[pin][2] = True
                        elif key == "timing_type" and value in ("min_pulse_width", "minimum_period"):
                            pins[pin][2] = True
            depth_change = line.count("{") - line.count("}")
            if group:
                depth_change -= 1
            for _ in range(-depth_change):
                if stack:
                    stack.pop()
    if not pins:
        raise SystemExit(f"FAIL: no pins read from {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--no-setup", default="")
    parser.add_argument("--no-arcs", default="")
    arguments = parser.parse_args()
    no_setup = expand(arguments.no_setup)
    no_arcs = expand(arguments.no_arcs)

    lines = []
    failures = 0
    for path in arguments.views:
        pins = read_view(path)
        clocks = {name for name, (_, _, clock) in pins.items() if clock}
        seen = set()
        for name in sorted(pins):
            direction, types, _ = pins[name]
            if name in clocks:
                continue
            setup = any(kind.startswith("setup") for kind in types)
            hold = any(kind.startswith("hold") for kind in types)
            launch = any(kind in ("rising_edge", "falling_edge", "combinational") for kind in types)
            if name in no_arcs:
                seen.add(name)
                wrong = bool(types)
                expected = "no arcs"
            elif direction == "input" and name in no_setup:
                seen.add(name)
                wrong = setup or not hold
                expected = "hold and no setup"
            elif direction == "input":
                wrong = not (setup and hold)
                expected = "setup and hold"
            elif direction == "output":
                wrong = not launch
                expected = "clock to output"
            else:
                wrong = True
                expected = f"a known direction, not '{direction}'"
            if wrong:
                failures += 1
                found = ", ".join(sorted(types)) or "none"
                lines.append(f"FAIL {path}: {name} should have {expected}, has {found}")
        for name in sorted((no_setup | no_arcs) - seen):
            failures += 1
            lines.append(f"FAIL {path}: excused port {name} is not in the view")
        inputs = sum(1 for name, pin in pins.items() if pin[0] == "input" and name not in clocks)
        outputs = sum(1 for pin in pins.values() if pin[0] == "output")
        lines.append(f"read {path}: {inputs} inputs, {outputs} outputs, clocks {', '.join(sorted(clocks))}")

    verdict = f"{'FAIL' if failures else 'PASS'}: {failures} ports without the arcs they need"
    lines.append(verdict)
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[-60:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

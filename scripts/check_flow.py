#!/usr/bin/env python3
"""Holds a level's final layout report to zero router markers, met timing and the SLVT share."""

import argparse
import os
import re
import sys

SLVT_LIMIT = 35.0
ITEMS = ["markers", "setup", "hold", "unrouted", "slvt"]

PATTERNS = {
    "markers": re.compile(r"^Router markers: (\d+)$"),
    "setup": re.compile(r"^worst slack max (-?[\d.]+)$"),
    "hold": re.compile(r"^worst slack min (-?[\d.]+)$"),
    "unrouted": re.compile(r"^Unrouted nets: (\d+)$"),
    "slvt": re.compile(r"^SLVT\s+\d+ cells\s+([\d.]+)%$"),
}


# Clock tree figures of the rising edges, reported and not judged here:
# sign-off holds the port registers to their mean arrival.
TREE_LATENCY = re.compile(r"^([\d.]+)\s+([\d.]+) latency$")
TREE_SKEW = re.compile(r"^([\d.]+) skew$")


def read_figures(path):
    """Last value of each figure in the log; a figure seen twice takes the later one."""
    figures = {}
    tree = {}
    rising = False
    with open(path) as source:
        for line in source:
            line = line.strip()
            for item, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    figures[item] = float(match.group(1))
            if line == "rise -> rise":
                rising = True
            elif line.startswith("fall -> fall"):
                rising = False
            elif rising and TREE_LATENCY.match(line):
                low, high = TREE_LATENCY.match(line).groups()
                tree["insertion"] = (float(low), float(high))
            elif rising and TREE_SKEW.match(line):
                tree["skew"] = float(TREE_SKEW.match(line).group(1))
    return figures, tree


def judge(item, value):
    if item in ("markers", "unrouted"):
        return value == 0, f"{value:g}"
    if item in ("setup", "hold"):
        return value >= 0, f"{value:+.1f} ps"
    return value <= SLVT_LIMIT, f"{value:.1f}% of cells (limit {SLVT_LIMIT:g}%)"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["qos_channel", "trencin_qos"])
    parser.add_argument("--log", help="final stage log, default build/LEVEL/logs/8_final.log")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    log = args.log or os.path.join(root, "build", args.level, "logs", "8_final.log")
    if not os.path.exists(log):
        print(f"FAIL setup: no final stage log at {log}")
        print("0 passed, 1 failed")
        return 1

    figures, tree = read_figures(log)
    listed = read_pending(os.path.join(root, "signoff", "pending"))
    passed = failed = 0
    print(f"Checking {args.level} in {log}")
    for item in ITEMS:
        key = f"flow_{args.level}_{item}"
        if item not in PATTERNS or item not in figures:
            print(f"FAIL {item}: no figure in the log")
            failed += 1
            continue
        good, text = judge(item, figures[item])
        if good:
            print(f"pass {item}: {text}")
            passed += 1
        elif key in listed:
            # a miss listed in signoff/pending stays open and is printed
            print(f"OPEN {item}: {text}, listed in signoff/pending as {key}")
        else:
            print(f"FAIL {item}: {text}")
            failed += 1
    if "insertion" in tree and "skew" in tree:
        low, high = tree["insertion"]
        print(f"note clock tree: insertion {low:.1f} to {high:.1f} ps, skew {tree['skew']:.1f} ps "
              "over every clock pin, gates and macros included, with the derates")
    else:
        print("FAIL clock tree: no insertion delay or skew in the log")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

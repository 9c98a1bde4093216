#!/usr/bin/env python3
"""Cells and cell area of a level by the layout stage and kind that added them."""

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import def_statements, read_lef, unescape  # noqa: E402

STAGES = ["3_scan", "4_place", "5_cts", "6_route", "7_eco"]

# Instance name prefixes of the cells that layout adds, by the step that
# names them; anything else comes from synthesis and the scan swap.
KINDS = [
    (r"TAP_", "taps and row ends"),
    (r"PHY_EDGE_", "taps and row ends"),
    (r"(input|output)\d+$", "port buffers"),
    (r"load_slew\d+$", "design repair buffers"),
    (r"(rebuffer|split|clone)\d+$", "setup repair buffers"),
    (r"remap\d+$", "setup repair logic"),
    (r"clkbuf_", "clock tree"),
    (r"ctrl_clk_delay\d+$", "ctrl_clk delay buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"scan_out_gate_\d+$", "scan output gates"),
]
ORDER = ["synthesized logic", "macros", "taps and row ends", "scan output gates", "port buffers",
         "design repair buffers", "setup repair buffers", "setup repair logic", "clock tree",
         "ctrl_clk delay buffers", "hold buffers", "other layout cells"]


def kind_of(name, master, masters):
    if masters[master]["class"].startswith("BLOCK"):
        return "macros"
    leaf = re.split(r"(?<!\\)[./]", name)[-1]
    if leaf.endswith("_clkbuf"):
        return "clock tree"
    for pattern, kind in KINDS:
        if re.match(pattern, leaf):
            return kind
    return None


def read_components(path):
    with open(path) as source:
        text = source.read()
    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        components[unescape(match.group(1))] = match.group(2)
    return components


def read_masters(build, level):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef")))
    if level == "trencin_qos":
        lefs.append(os.path.join(build, "qos_channel", "abstract", "qos_channel.lef"))
    masters = {}
    sites = {}
    for lef in lefs:
        read_lef(lef, masters, sites)
    return masters


def area(masters, master):
    return masters[master]["width"] * masters[master]["height"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["qos_channel", "trencin_qos"])
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    masters = read_masters(args.build, args.level)
    synthesized = set()
    added = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    resized = {}
    removed = {}
    totals = {}
    previous = None
    for stage in STAGES:
        path = os.path.join(args.build, args.level, f"{stage}.def")
        if not os.path.exists(path):
            print(f"FAIL: {path} not found")
            return 1
        components = read_components(path)
        totals[stage] = (len(components), sum(area(masters, master) for master in components.values()))
        change = 0.0
        count = 0
        for name, master in components.items():
            if previous is None:
                kind = kind_of(name, master, masters)
                if kind is None:
                    kind = "synthesized logic"
                    synthesized.add(name)
            elif name in previous:
                if previous[name] != master:
                    change += area(masters, master) - area(masters, previous[name])
                    count += 1
                continue
            else:
                kind = kind_of(name, master, masters) or "other layout cells"
            added[kind][stage][0] += 1
            added[kind][stage][1] += area(masters, master)
        if previous is not None:
            gone = [name for name in previous if name not in components]
            removed[stage] = (len(gone), sum(area(masters, previous[name]) for name in gone))
            resized[stage] = (count, change)
        previous = components

    columns = STAGES
    print(f"{args.level}: cells added, and their area in um2, by stage")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - kind")
    for stage in columns:
        print(f"     - {stage}")
    for kind in ORDER:
        if kind not in added:
            continue
        print(f"   * - {kind}")
        for stage in columns:
            cells, cell_area = added[kind][stage]
            print(f"     - {cells:,} / {cell_area:,.1f}" if cells else "     -")
    print("   * - cells removed")
    for stage in columns:
        cells, cell_area = removed.get(stage, (0, 0.0))
        print(f"     - {cells:,} / {-cell_area:,.1f}" if cells else "     -")
    print("   * - cells resized, area change")
    for stage in columns:
        cells, change = resized.get(stage, (0, 0.0))
        print(f"     - {cells:,} / {change:+,.1f}" if cells else "     -")
    print("   * - total at the end of the stage")
    for stage in columns:
        cells, cell_area = totals[stage]
        print(f"     - {cells:,} / {cell_area:,.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

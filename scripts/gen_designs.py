#!/usr/bin/env python3
"""Write designs/trencin_qos.json and designs/qos_channel.json from rtl/files.f."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# partition modules, by file name
PARTITION_PREFIXES = ("chan_", "qos_channel", "qos_pkg", "sram_1r1w", "mbist_seq",
                      "mbist_endpoint", "clock_gate")

BENCH_FILES = ["tb/tb_pkg.sv", "tb/tb_dram.sv", "tb/tb_axil.sv", "tb/tb_traffic.sv",
               "tb/tb_scoreboard.sv", "tb/tb.sv"]

BENCH_RUNS = [
    "+test=workload",
    "+test=rowhits",
    "+test=latency",
    "+test=rowmiss",
    "+test=order +seed=2",
    "+test=stats",
    "+test=capped",
    "+test=control +seed=3",
    "+test=resets +seed=4",
    "+test=bist",
    "+test=bist_fault +macro_fault=u_chan2.u_payload_b,u_cpl_fifo1 +macro_fault_kind=cfid_up0 +macro_fault_addr=5 +macro_fault_bit=3 +macro_fault_aggressor=9",
    "+test=misses +seed=5",
]

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]


def rtl_files():
    lines = (ROOT / "rtl" / "files.f").read_text().split()
    return [line for line in lines if line and not line.startswith("//")]


def design(top, files, clocks, more_resets, bench, macros, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/qos_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [sdc]},
        "goal": {"figure": "bench_req_per_kcycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    files = rtl_files()
    partition = [f for f in files if pathlib.Path(f).name.startswith(PARTITION_PREFIXES)]
    rest = [f for f in files if f not in partition]
    core_clock = {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
    control_clock = {"port": "ctrl_clk", "period_ns": 1.666, "target_ns": 1.666}
    bench_data = ["tests/cases"]

    top = design(
        "trencin_qos", files, [core_clock, control_clock],
        [{"port": "ctrl_rst_n", "active": "low", "sync": True}],
        {"top": "tb", "files": BENCH_FILES, "inc": [], "data": bench_data, "seconds": 10,
         "plusargs": BENCH_RUNS},
        MACROS + ["qos_channel"], "constraints/trencin_qos/flow.sdc")

    # The partition is tested where it stands, by the top's bench.
    channel = design(
        "qos_channel", partition, [core_clock], [],
        {"top": "tb", "files": rest + BENCH_FILES, "inc": [], "data": bench_data,
         "seconds": 10, "instance": "dut.u_chan0", "plusargs": BENCH_RUNS},
        MACROS, "constraints/qos_channel/flow.sdc")

    out = ROOT / "designs"
    out.mkdir(exist_ok=True)
    for name, body in (("trencin_qos", top), ("qos_channel", channel)):
        (out / f"{name}.json").write_text(json.dumps(body, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

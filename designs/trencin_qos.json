{
  "top": "trencin_qos",
  "files": [
    "rtl/qos_pkg.sv",
    "rtl/chan_banks.sv",
    "rtl/chan_find_first.sv",
    "rtl/chan_index_tree.sv",
    "rtl/chan_issue.sv",
    "rtl/chan_picker.sv",
    "rtl/chan_queues.sv",
    "rtl/chan_record.sv",
    "rtl/chan_rule_gap.sv",
    "rtl/chan_slot.sv",
    "rtl/chan_urgent.sv",
    "rtl/clock_gate.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_endpoint.sv",
    "rtl/mbist_seq.sv",
    "rtl/qos_channel.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_1r1w.sv",
    "rtl/top_axil_slave.sv",
    "rtl/top_cpl_fifo.sv",
    "rtl/top_ingress.sv",
    "rtl/top_load_monitor.sv",
    "rtl/top_merger.sv",
    "rtl/top_meter.sv",
    "rtl/top_regfile.sv",
    "rtl/top_stats.sv",
    "rtl/top_transport.sv",
    "rtl/trencin_qos.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_dram.sv",
      "tb/tb_axil.sv",
      "tb/tb_traffic.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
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
      "+test=misses +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qos_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "qos_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trencin_qos/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

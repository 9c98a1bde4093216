rtl/qos_pkg.sv
rtl/chan_banks.sv
rtl/chan_find_first.sv
rtl/chan_index_tree.sv
rtl/chan_issue.sv
rtl/chan_picker.sv
rtl/chan_queues.sv
rtl/chan_record.sv
rtl/chan_rule_gap.sv
rtl/chan_slot.sv
rtl/chan_urgent.sv
rtl/clock_gate.sv
rtl/mbist_ctrl.sv
rtl/mbist_endpoint.sv
rtl/mbist_seq.sv
rtl/qos_channel.sv
rtl/reset_pipe.sv
rtl/sram_1r1w.sv
rtl/top_axil_slave.sv
rtl/top_cpl_fifo.sv
rtl/top_ingress.sv
rtl/top_load_monitor.sv
rtl/top_merger.sv
rtl/top_meter.sv
rtl/top_regfile.sv
rtl/top_stats.sv
rtl/top_transport.sv
rtl/trencin_qos.sv

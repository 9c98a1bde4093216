name,figure,value
qos_channel,bench_capped_other_req_per_kcycle,581
qos_channel,bench_col_per_kcycle,500
qos_channel,bench_first_cmd_cycles,12
qos_channel,bench_mbist_cycles,2591
qos_channel,bench_req_per_kcycle,1000
qos_channel,bench_rowmiss_req_per_kcycle,1000
qos_channel,bench_rsp_per_kcycle,994
qos_channel,cell_area_um2,11675.9
qos_channel,core_area_um2,18668.2
qos_channel,die_area_um2,19265.2
qos_channel,excepted_endpoints,0
qos_channel,exceptions,7
qos_channel,hold_slack_ns,0.008165
qos_channel,period_ns,0.833
qos_channel,power_mw,36.5442
qos_channel,setup_slack_ns,0.022396
qos_channel,synth_cells,77901
qos_channel,timed_endpoints,86484
qos_channel,wire_length_um,654367
trencin_qos,bench_capped_other_req_per_kcycle,581
trencin_qos,bench_col_per_kcycle,500
trencin_qos,bench_first_cmd_cycles,12
trencin_qos,bench_mbist_cycles,2591
trencin_qos,bench_req_per_kcycle,1000
trencin_qos,bench_rowmiss_req_per_kcycle,1000
trencin_qos,bench_rsp_per_kcycle,994
trencin_qos,cell_area_um2,3491.14
trencin_qos,core_area_um2,28714
trencin_qos,die_area_um2,114113
trencin_qos,excepted_endpoints,72
trencin_qos,exceptions,9
trencin_qos,hold_slack_ns,0.008157
trencin_qos,period_ns,0.833
trencin_qos,power_mw,196.119
trencin_qos,setup_slack_ns,0.054192
trencin_qos,synth_cells,16963
trencin_qos,timed_endpoints,41300
trencin_qos,wire_length_um,297684

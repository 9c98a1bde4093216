# Top level scan flops

source flow/trencin_qos/settings.tcl
set_thread_count $::env(THREADS)
source flow/common/stages.tcl
source flow/common/scan.tcl

read_db $::env(BUILD)/2_pdn.odb

set swapped [swap_scan_flops $scan_enable]
global_connect
puts "Swapped $swapped flops for their scan twins"

save_stage 3_scan

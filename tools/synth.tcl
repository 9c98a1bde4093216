# Synthesis of one level; arguments LEVEL FILE_LIST SDC OUT_DIR SLVT_LIMIT

lassign $argv level file_list sdc out slvt_limit
file mkdir $out
set_thread_count 8

# Libraries
# Slow corner in all three flavours. The macros come last, since the first
# library sets the units.
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macros [dict get {
  qos_channel {fakeregfile_128x64}
  trencin_qos {fakeregfile_32x46 fakeregfile_64x64}
} $level]
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# Barred cells
# The kit's smallest drives stay out, as in layout. Each flop must have a
# scan twin of the same edge and output polarity for the swap after the
# floorplan, which only DFFHQN and DFFLQN have, and flops come in LVT
# alone. Scan flops, latches and clock gates come only from that swap or
# from the RTL's own instances.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  SDF* DHL* DLL* ICG*
}

# Sources
# One path or +incdir+ folder a line; // begins a comment.
set channel [open $file_list]
set files {}
set includes {}
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[string match +incdir+* $line]} {
    lappend includes -include [string range $line 8 end]
  } else {
    lappend files $line
  }
}
close $channel

# The top keeps the hardened channel partition as a black box.
if {$level eq "trencin_qos"} {
  read_rtl -top $level -blackbox qos_channel {*}$includes {*}$files
  set_reset_inputs {rst_n ctrl_rst_n}
} else {
  read_rtl -top $level {*}$includes {*}$files
  set_reset_inputs rst_n
}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL check after layout can pair every flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates that are always enabled would otherwise go.
set gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

# Threshold shares and flops
set thresholds {L LVT R RVT SL SLVT}
set counts {LVT 0 RVT 0 SLVT 0}
set flops {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    dict incr counts [dict get $thresholds $tag]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr flops $master
  }
}
set total [expr [join [dict values $counts] +]]

set report [open $out/vt.txt w]
puts $report [format "%-6s %8s %7s" Vt cells share]
dict for {vt count} $counts {
  puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" all $total]
close $report

# Each flop is listed with the scan flop that replaces it.
set report [open $out/flops.txt w]
set missing {}
puts $report [format "%-26s %8s  %s" flop count "scan twin"]
dict for {master count} [lsort -stride 2 $flops] {
  set twin -
  if {[regexp {^DFF(H|L)QNx([1-3])_(ASAP7_75t_(?:L|R|SL))$} $master -> edge drive suffix]} {
    set twin SDF${edge}x${drive}_$suffix
  }
  if {$twin eq "-" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    lappend missing $master
  }
  puts $report [format "%-26s %8d  %s" $master $count $twin]
}
puts $report [format "%-26s %8d" all [expr [join [list 0 {*}[dict values $flops]] +]]]
close $report

# Checks
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
if {$total == 0} {
  error "no standard cells in the netlist"
}
if {$slvt_share > $slvt_limit} {
  error [format "SLVT holds %.1f%% of the cells, over the limit of %s%%" $slvt_share $slvt_limit]
}
if {[llength $missing]} {
  error "flops without a scan twin: [join $missing {, }]"
}

write_netlist $out/netlist.v

# Flat timing of the top and its four partitions, or of the partition alone, for one mode at one corner

set start [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

set report [open $out/report.txt w]
set failures {}
set figures {}

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ps {value} {
  if {![timed $value]} {
    return "-"
  }
  format %.1f $value
}

proc figure {key} {
  if {![dict exists $::figures $key]} {
    return "-"
  }
  dict get $::figures $key
}

# Output of a command as text, with its errors kept
proc capture {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc least {values} {
  set kept [lmap value $values { if {[timed $value]} { set value } else continue }]
  if {![llength $kept]} {
    return INF
  }
  tcl::mathfunc::min {*}$kept
}

# One line a session, under a header that the first session writes
proc summarize {verdict} {
  set columns {
    %-8s mode %-7s corner %8s setup %8s TNS %7s hold %7s TNS
    %7s {in/set} %7s {in/hold} %7s {out/set} %7s {out/hold}
    %11s {budget late} %12s {budget early} %9s {part hold}
    %11s {ctrl unc s/h} %11s {ctrl lat s/h} %6s unann %6s uncon %5s time %s result
  }
  set formats [lmap {format name} $columns { set format }]
  set names [lmap {format name} $columns { set name }]
  set values [list $::mode $::corner]
  foreach key {setup setup_tns hold hold_tns in_setup in_hold out_setup out_hold budget_late budget_early partition_hold} {
    lappend values [ps [figure $key]]
  }
  foreach key {ctrl_uncertainty ctrl_latency unannotated unconstrained} {
    lappend values [figure $key]
  }
  lappend values "[expr {[clock seconds] - $::start}] s" $verdict
  set file $::env(SUMMARY)
  set handle [open $file a]
  if {[file size $file] == 0} {
    puts $handle [format [join $formats "  "] {*}$names]
  }
  puts $handle [format [join $formats "  "] {*}$values]
  close $handle
}

if {[catch {

  # Inputs
  # The partition alone is timed with its own constraints, for comparison.
  set level $::env(LEVEL)
  set sdc $::env(SDC)
  set partition_netlist $::env(FLAT)/qos_channel.v
  set partition_spef build/qos_channel/8_final.spef
  set top_netlist $::env(FLAT)/trencin_qos.v
  set top_spef build/trencin_qos/8_final.spef
  set inputs [list $partition_netlist $partition_spef $sdc]
  if {$level eq "trencin_qos"} {
    lappend inputs $top_netlist $top_spef
  }
  foreach file $inputs {
    if {![file exists $file]} {
      error "missing input $file"
    }
  }
  say "Timing of $level, mode $mode, corner $corner, constraints $sdc"

  # Libraries, netlists and parasitics
  source flow/common/libraries.tcl
  set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
  if {$level eq "trencin_qos"} {
    read_corner_libraries $corner {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
    read_verilog $top_netlist
    read_verilog $partition_netlist
    link_design -hier trencin_qos
    read_spef $top_spef
    foreach partition $partitions {
      read_spef -path $partition $partition_spef
    }
  } else {
    read_corner_libraries $corner fakeregfile_128x64
    read_verilog $partition_netlist
    link_design qos_channel
    read_spef $partition_spef
  }

  # Annotation
  # A driver whose net reaches no pin, such as the unused carry of an adder,
  # has no wire to extract. We list these apart and fail on any other.
  set text [capture report_parasitic_annotation -report_unannotated]
  set counts {}
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      dict set counts $section $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is no pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
      if {$section eq "whole" && $loads <= 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {![dict exists $counts whole] || ![dict exists $counts partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  dict set figures unannotated [llength $missing]
  say "Drivers without parasitics: [llength $missing], and $unloaded more that drive nothing"
  foreach name [lrange $missing 0 19] {
    say "  $name"
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics or only part of them"
  }

  # Constraints
  # The mode files are those of sign-off, so the cuts that the flow
  # constraints make for layout alone stay out.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The top's constraints derate only the top's macros. The partition's
  # payload macros keep the 10% that the partition's constraints give them.
  if {$level eq "trencin_qos"} {
    set payload [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -early -cell_delay 0.90 $payload
    set_timing_derate -late -cell_delay 1.10 $payload
  }

  # Whole design
  set period [get_property [get_clocks clk] period]
  dict set figures setup [sta::worst_slack -max]
  dict set figures setup_tns [sta::total_negative_slack -max]
  dict set figures hold [sta::worst_slack -min]
  dict set figures hold_tns [sta::total_negative_slack -min]
  say ""
  say [format "Worst setup %s ps, TNS %s ps. Worst hold %s ps, TNS %s ps." \
    [ps [dict get $figures setup]] [ps [dict get $figures setup_tns]] \
    [ps [dict get $figures hold]] [ps [dict get $figures hold_tns]]]
  foreach side {setup hold} {
    if {[dict get $figures $side] < 0} {
      fail "negative $side slack"
    }
  }

  # Worst endpoints
  foreach {side check} {max setup min hold} {
    say ""
    say [format "%-8s %-9s %-9s %-60s %s" "$check ps" launch capture endpoint startpoint]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach end [lrange $ends 0 9] {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      say [format "%8s %-9s %-9s %-60s %s" [ps [get_property $end slack]] \
        [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap} -digits 1 > $out/${check}_paths.txt
  }

  # Unconstrained endpoints
  # A scan input whose scan enable case analysis holds at 0 is dead, but the
  # kit's scan flops keep its setup arc. The mode cuts the scan ports that
  # feed the chain heads, so these are counted apart.
  set text [capture check_setup -verbose -unconstrained_endpoints]
  set count 0
  set open {}
  set dead 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set scan_enable [expr {[regexp {^(.*)/SI$} $name -> cell] ? [sta::find_pin $cell/SE] : "NULL"}]
      if {$scan_enable ne "NULL" && [sta::pin_sim_logic_value $scan_enable] eq "0"} {
        incr dead
      } else {
        lappend open $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of check_setup: $line"
    }
  }
  if {$count != $dead + [llength $open]} {
    error "check_setup counts $count unconstrained endpoints and lists [expr {$dead + [llength $open]}]"
  }
  dict set figures unconstrained [llength $open]
  say ""
  say "Unconstrained endpoints: [llength $open], and $dead scan inputs held by scan_en"
  foreach name [lrange $open 0 19] {
    say "  $name"
  }
  if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints"
  }

  # The partition alone gives its worst hold to the flat sessions
  if {$level eq "qos_channel"} {
    set handle [open $out/hold_slack.txt w]
    puts $handle [dict get $figures hold]
    close $handle
  } else {

    # Mean clock arrival at each partition's registers
    # As the port budgets count it, midway between the early and the late
    # arrival, without macros and clock gates.
    set sums {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      set name [get_full_name $pin]
      set owner [expr {[regexp {^(u_chan\d)/} $name -> partition] ? $partition : "top"}]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![timed $early] || ![timed $late]} {
        continue
      }
      dict lappend sums $owner [expr {($early + $late) / 2}]
    }
    say ""
    say [format "%-8s %9s %s" level registers "mean clk arrival ps"]
    set means {}
    foreach owner [concat $partitions top] {
      if {![dict exists $sums $owner]} {
        error "no clocked registers in $owner"
      }
      set times [dict get $sums $owner]
      dict set means $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      say [format "%-8s %9d %s" $owner [llength $times] [ps [dict get $means $owner]]]
    }

    # Partition boundaries and port budgets
    # Shares count from the partition's mean clock arrival. An input's share
    # is its latest arrival at the pin, and an output's is the time that the
    # top needs before the next edge. We leave the setup uncertainty out of
    # the output share, since the partition's own timing charges it there. On
    # the early side the partition assumes that no input changes earlier than
    # 10 ps before its mean clock arrival, and it holds its outputs for 20 ps
    # after it (its constraints' -min port delays).
    set budget [expr {$period / 2}]
    # The scan ports pass the top with no register, and the partition's
    # scan constraints leave the outside and the top three quarters of the
    # period there.
    set scan_budget [expr {$mode in {shift capture} ? 0.75 * $period : $budget}]
    set partition_setup_uncertainty 25
    set partition_hold_uncertainty 8
    set partition_input_hold 10
    set partition_output_hold 20
    set crossing {}
    set shares {}
    foreach partition $partitions {
      set mean [dict get $means $partition]
      foreach pin [get_pins $partition/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
          continue
        }
        set direction [get_property $pin direction]
        dict lappend crossing [list $partition $direction setup] [get_property $pin slack_max]
        dict lappend crossing [list $partition $direction hold] [get_property $pin slack_min]

        if {$direction eq "input"} {
          set late [get_property $pin arrival_max]
          set early [get_property $pin arrival_min]
          set share [expr {[timed $late] ? $late - $mean : "-"}]
          set early_margin [expr {[timed $early] ? $early - $mean + $partition_input_hold : "-"}]
        } else {
          set late [get_property $pin required_max]
          set early [get_property $pin required_min]
          set share [expr {[timed $late] ? $period + $mean - $late - $partition_setup_uncertainty : "-"}]
          set early_margin [expr {[timed $early] ? $mean + $partition_hold_uncertainty + $partition_output_hold - $early : "-"}]
        }

        regsub {\[\d+\]$} $port {} base
        set group [expr {[regexp {^([a-z]+)_} $base -> prefix] ? "${prefix}_*" : $base}]
        set key [list $partition $direction $group]
        if {![dict exists $shares $key]} {
          dict set shares $key [list - "" - "" 0]
        }
        lassign [dict get $shares $key] worst worst_pin earliest earliest_pin pins
        if {[timed $share] && (![timed $worst] || $share > $worst)} {
          set worst $share
          set worst_pin $port
        }
        if {[timed $early_margin] && (![timed $earliest] || $early_margin < $earliest)} {
          set earliest $early_margin
          set earliest_pin $port
        }
        dict set shares $key [list $worst $worst_pin $earliest $earliest_pin [incr pins]]
      }
    }

    say ""
    say "Paths through the partition pins, worst slack ps"
    say [format "%-8s %9s %9s %9s %9s" partition in/setup in/hold out/setup out/hold]
    set sides {in_setup input setup in_hold input hold out_setup output setup out_hold output hold}
    foreach {figure direction side} $sides {
      dict set figures $figure INF
    }
    foreach partition $partitions {
      set row [list $partition]
      foreach {figure direction side} $sides {
        set slack [least [dict get $crossing [list $partition $direction $side]]]
        lappend row [ps $slack]
        dict set figures $figure [least [list [dict get $figures $figure] $slack]]
      }
      say [format "%-8s %9s %9s %9s %9s" {*}$row]
    }

    say ""
    say "Port budgets of the partitions, [ps $budget] ps each side and [ps $scan_budget] ps for the top's share of the scan ports, ps"
    say [format "%-8s %-6s %-14s %5s %9s %9s %-16s %9s %s" partition side group pins "late" "margin" "at" "early" "at"]
    set margins {}
    set paths $out/budget_paths.txt
    file delete $paths
    dict for {key value} $shares {
      lassign $key partition direction group
      lassign $value worst worst_pin earliest earliest_pin pins
      set group_budget [expr {$group eq "scan_*" ? $scan_budget : $budget}]
      set margin [expr {[timed $worst] ? $group_budget - $worst : "-"}]
      say [format "%-8s %-6s %-14s %5d %9s %9s %-16s %9s %s" $partition $direction $group $pins \
        [ps $worst] [ps $margin] [expr {[timed $worst] ? $worst_pin : "no timed path"}] \
        [ps $earliest] [expr {[timed $earliest] ? $earliest_pin : "no timed path"}]]
      foreach {kind value pin} [list late $margin $worst_pin early $earliest $earliest_pin] {
        if {![timed $value]} {
          continue
        }
        dict lappend margins $kind $value
        if {$value < 0} {
          fail "the $kind $direction budget of $group on $partition is exceeded by [ps [expr {-$value}]] ps at $pin"
          set side [expr {$kind eq "late" ? "max" : "min"}]
          report_checks -through [get_pins $partition/$pin] -path_delay $side -format full_clock -digits 1 >> $paths
        }
      }
    }
    foreach kind {late early} {
      if {![dict exists $margins $kind]} {
        error "no partition pin has a timed $kind path"
      }
      dict set figures budget_$kind [least [dict get $margins $kind]]
    }

    # Hold inside the partitions
    set holds {}
    foreach pin [all_registers -data_pins] {
      set name [get_full_name $pin]
      if {![regexp {^(u_chan\d)/} $name -> partition]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![dict exists $holds $partition] || ([timed $slack] && $slack < [lindex [dict get $holds $partition] 0])} {
        dict set holds $partition [list $slack $name]
      }
    }
    say ""
    set alone ""
    if {[info exists ::env(ALONE)]} {
      set handle [open $::env(ALONE)/hold_slack.txt]
      set alone [string trim [read $handle]]
      close $handle
    }
    say "Worst hold inside each partition[expr {$alone eq "" ? "" : ", and its change from [ps $alone] ps for the partition alone"}]"
    set worst_hold INF
    foreach partition $partitions {
      lassign [dict get $holds $partition] slack endpoint
      set worst_hold [least [list $worst_hold $slack]]
      set change [expr {$alone eq "" ? "" : [format " %+.1f ps" [expr {round(($slack - $alone) * 10) / 10.0}]]}]
      say [format "%-8s %8s ps%s at %s" $partition [ps $slack] $change $endpoint]
    }
    dict set figures partition_hold $worst_hold

    # Crossings between clk and ctrl_clk
    # The constraints model the divider's 0 to 60 ps as uncertainty on the two
    # crossings that a late ctrl_clk hurts. We time the crossings again with a
    # source latency window on ctrl_clk instead and the extra uncertainty taken
    # back, so that both models can be compared.
    set ctrl [get_clocks -quiet ctrl_clk]
    if {$ctrl ne "" && [get_property $ctrl is_generated]} {
      set pairs {clk ctrl_clk ctrl_clk clk ctrl_clk ctrl_clk}
      set results {}
      foreach model {uncertainty latency} {
        if {$model eq "latency"} {
          set_clock_latency -source -early 0 $ctrl
          set_clock_latency -source -late 60 $ctrl
          set_clock_uncertainty -setup 25 -from $ctrl -to [get_clocks clk]
          set_clock_uncertainty -hold 8 -from [get_clocks clk] -to $ctrl
        }
        foreach {from to} $pairs {
          foreach side {max min} {
            set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
            set slack [least [lmap end $ends { get_property $end slack }]]
            set endpoint [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : "no path"}]
            dict set results $model $from $to $side [list $slack $endpoint]
          }
        }
      }
      say ""
      say "Paths between clk and ctrl_clk, worst slack ps"
      say [format "%-20s %-6s %12s %12s  %s" crossing check uncertainty "latency" endpoint]
      foreach {from to} $pairs {
        foreach {side check} {max setup min hold} {
          lassign [dict get $results uncertainty $from $to $side] by_uncertainty
          lassign [dict get $results latency $from $to $side] by_latency endpoint
          say [format "%-20s %-6s %12s %12s  %s" "$from -> $to" $check [ps $by_uncertainty] [ps $by_latency] $endpoint]
          if {$from ne $to && [timed $by_latency] && $by_latency < 0} {
            fail "$check slack from $from to $to is negative under the latency window"
          }
        }
      }
      say "Paths within ctrl_clk are charged the whole window under the latency model, as launch and capture take its two ends."
      foreach model {uncertainty latency} {
        set setup [least [lmap {from to} {clk ctrl_clk ctrl_clk clk} { lindex [dict get $results $model $from $to max] 0 }]]
        set hold [least [lmap {from to} {clk ctrl_clk ctrl_clk clk} { lindex [dict get $results $model $from $to min] 0 }]]
        dict set figures ctrl_$model "[ps $setup]/[ps $hold]"
      }
    }
  }

  say ""
  if {[llength $failures]} {
    say "FAIL $mode $corner: [llength $failures] findings"
  } else {
    say "PASS $mode $corner"
  }
} message]} {
  say "ERROR $message"
  summarize "error: $message"
  close $report
  exit 1
}

summarize [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]

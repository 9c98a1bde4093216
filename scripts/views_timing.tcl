# Port timing of the routed partition at one corner, as its timing view should give it

set corner $::env(CORNER)
set out $::env(OUT)
foreach file [list $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

source flow/common/libraries.tcl
source flow/qos_channel/settings.tcl
read_corner_libraries $corner $macros
read_db $::env(DB)
read_spef $::env(SPEF)

# Constraints
# The view leaves drivers, loads, port delays and uncertainty to the top, so
# they are taken out here as well. Everything else of the flow constraints
# stays, the derates and the cut of the test pins included.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set skipping 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_input_transition)\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    lappend kept $line
  }
  if {$skipping && ![regexp {\\\s*$} $line]} {
    set skipping 0
  }
}
if {[regexp {\m(set_driving_cell|set_input_transition)\M} [join $kept "\n"]]} {
  error "$::env(SDC) sets a driver or slew in a statement that the copy cannot leave out"
}
set reference [file rootname $out].sdc
set copy [open $reference w]
puts $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_sdc $reference
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  error "expected one clock, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_load 0 [all_outputs]

set report [open $out.part w]
puts $report "# port\tdirection\tquantity\ttransition\tload\tvalue\tpath"

proc record {port direction quantity transition load value path} {
  puts $::report [join [list $port $direction $quantity $transition $load $value $path] "\t"]
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Worst path end of a search, or nothing
proc worst {args} {
  set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    if {[timed [get_property $end slack]]} {
      return $end
    }
  }
  return ""
}

set inputs [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# Setup and hold at the inputs
# With no output delays, an input reaches only register checks.
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
foreach port $inputs {
  foreach transition {rise fall} {
    foreach {side quantity} {max setup min hold} {
      set end [worst -${transition}_from [get_ports $port] -path_delay $side]
      if {$end eq ""} {
        record $port input $quantity $transition 0 - -
        continue
      }
      set slack [get_property $end slack]
      set margin [expr {$side eq "max" ? $period - $slack : -$slack}]
      record $port input $quantity $transition 0 [format %.3f $margin] \
        [get_full_name [get_property $end endpoint]]
    }
  }
}

# Paths from input to output
# The view has no arcs for them, so any that exists is listed.
set_output_delay 0 -clock $clock [all_outputs]
set through [sta::find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] \
  -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $through {
  if {[timed [get_property $end slack]]} {
    record [get_full_name [get_property $end endpoint]] output through rise 0 \
      [format %.3f [expr {$period - [get_property $end slack]}]] [get_full_name [get_property $end startpoint]]
  }
}

# Clock to output
# The output delay of 0 counts from the ideal edge at the clock pin, so the
# slack gives the arrival. The top derates the view's delay arcs by its own
# constraints, so these arrivals are taken without derates. Its check arcs
# it takes as they are, so the inputs above keep the partition's derates.
unset_input_delay -clock $clock [all_inputs -no_clocks]
unset_timing_derate
foreach load {0 5} {
  set_load $load [all_outputs]
  foreach port $outputs {
    foreach transition {rise fall} {
      foreach {side quantity} {max late min early} {
        set end [worst -${transition}_to [get_ports $port] -path_delay $side]
        if {$end eq ""} {
          record $port output $quantity $transition $load - -
          continue
        }
        set slack [get_property $end slack]
        set arrival [expr {$side eq "max" ? $period - $slack : $slack}]
        record $port output $quantity $transition $load [format %.3f $arrival] \
          [get_full_name [get_property $end startpoint]]
      }
    }
  }
}

puts $report "# complete"
close $report
file rename -force $out.part $out
puts "Wrote the $corner port timing of $::env(DB) to $out, [llength $inputs] inputs and [llength $outputs] outputs on $clock_name"

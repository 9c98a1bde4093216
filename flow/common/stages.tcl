# Stage databases and design queries

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
  write_def $::env(BUILD)/$name.def
}

proc load_stage {name corner macros} {
  read_corner_libraries $corner $macros
  read_db $::env(BUILD)/$name.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc report_threshold_shares {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    # fill, taps and decaps are not logic
    if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  dict for {flavor count} $counts {
    puts [format "%-4s %7d cells %5.1f%%" ${flavor}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
}

# Layout tool hook
# Settings and options that only our layout tool has live in tools/, and
# the make include names that file in LAYOUT_HOOK. Each proc of it is called
# here by name; without the file, or without the proc, nothing is added.
proc tool_hook {name} {
  if {[llength [info procs ::$name]] == 0 && [info exists ::env(LAYOUT_HOOK)]} {
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
  if {[llength [info procs ::$name]] == 0} {
    return {}
  }
  return [::$name]
}

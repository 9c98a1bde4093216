# Top level abstract and timing views

source flow/common/libraries.tcl
source flow/trencin_qos/settings.tcl
set_thread_count $::env(THREADS)

set views_dir $::env(BUILD)/abstract
file mkdir $views_dir
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set spef $::env(BUILD)/$stage.spef
if {![file exists $spef]} {
  error "no extracted wires of $stage at $spef"
}

# One session a corner, as for the partition: with several corners loaded,
# every view would take the slow corner's clock to output.
if {![info exists ::env(CORNER)]} {
  read_db $::env(BUILD)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  foreach corner {SS FF TT} {
    set ::env(CORNER) $corner
    exec [info nameofexecutable] -exit -no_splash [info script] >@ stdout 2>@ stderr
  }
  unset ::env(CORNER)
  exit
}

# The partitions are linked through their own view of the same corner.
set corner $::env(CORNER)
read_corner_libraries $corner $macros
read_db $::env(BUILD)/$stage.odb

# SDC without driving cells
# The driving cell of a clock port would go into every arc of the model.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [open $views_dir/views.sdc w]
set skipping 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {$skipping && ![regexp {\\\s*$} $line]} {
    set skipping 0
  }
}
close $copy

# Routed clocks and wires
# The wires go in before the SDC, so that the port budgets count from the
# built tree's mean arrival. The constraints are read as sign-off reads them,
# without the layout-only cut of the test pins' setup, so that the views keep
# the setup arcs of scan_en, test_mode and the scan inputs.
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) views
read_sdc $views_dir/views.sdc
set_propagated_clock [all_clocks]

set view $views_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] $view
puts "Wrote the $corner view $view from $stage"

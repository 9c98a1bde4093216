# Top level floorplan

source flow/common/libraries.tcl
source flow/common/stages.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/trencin_qos/settings.tcl
set_thread_count $::env(THREADS)

read_technology $macros
read_corner_libraries SS $macros
read_verilog $::env(NETLIST)
link_design $design

# Top cell area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == $partition} {
    continue
  }
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin != ""} {
    set width [expr {[[$db findMaster $twin] getWidth] / double($units)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Die from the partitions and the strip
# The four partitions stand in a row on the south edge. The strip above
# them is at least as tall as the east-west buses need, and taller if the
# top's cells ask for more room at the strip's utilization.
set partition_master [$db findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($units)}]
set partition_height [expr {[$partition_master getHeight] / double($units)}]
set core_width [expr {4 * $partition_width + 3 * $channel_width}]
set row_height 0.27
set needed_height [expr {($cell_area / ($strip_utilization / 100.0) + $macro_area) / $core_width + $partition_halo}]
if {$needed_height > $strip_height} {
  set strip_height [expr {ceil($needed_height / $row_height) * $row_height}]
}
set core_height [expr {$partition_height + $strip_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Top cells %.1f um2 with scan flops, macros with halos %.1f um2" $cell_area $macro_area]
puts [format "Partition %.3f x %.3f um, strip %.2f um" $partition_width $partition_height $strip_height]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set strip_bottom [expr {$core_bottom + $partition_height + $partition_halo}]
set index 0
foreach name $partitions {
  set x [expr {$core_left + $index * ($partition_width + $channel_width)}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Spans of partition pins, which no strip macro may cover
set pin_spans {}
foreach name $partitions {
  set low {}
  set high {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$low == {} || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high == {} || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  lappend pin_spans [list [expr {double($low) / $units}] [expr {double($high) / $units}]]
}

# Places a strip macro on the strip's lower edge, lifted clear of the
# partition pins if its keep-out would cover some of them.
proc place_strip_macro {inst x orientation} {
  global units strip_bottom macro_halo pin_spans pin_clearance
  set width [expr {[[$inst getMaster] getWidth] / double($units)}]
  set y $strip_bottom
  foreach span $pin_spans {
    lassign $span low high
    if {$x - $macro_halo < $high && $x + $width + $macro_halo > $low} {
      set y [expr {$strip_bottom + $pin_clearance}]
    }
  }
  set y [track_aligned_y $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Completion FIFOs
# FIFO k stands near the east end of u_chank, with its pins turned west
# toward the partition's record pins and the merger. Each FIFO draws about
# 9 mA, so it is centred between a VDD bump and the VSS bump half a pitch
# east of it. At the die's east end, 31 um from the nearest VDD bump, FIFO 3
# dropped 4.8% on VDD. The bumps lie as the integration notes place them,
# centred on the die with VSS half a pitch east of VDD.
set bump_count [expr {int(($die_width - $bump_pitch / 2 - $bump_pad) / $bump_pitch) + 1}]
set first_bump [expr {($die_width - $bump_pitch / 2 - ($bump_count - 1) * $bump_pitch) / 2}]
set index 0
foreach name $partitions {
  set fifo [find_macro [format $fifo_macro $index]]
  set fifo_width [expr {[[$fifo getMaster] getWidth] / double($units)}]
  set partition_right [expr {$core_left + $index * ($partition_width + $channel_width) + $partition_width}]
  set column [expr {round(($partition_right - $fifo_width / 2 - $first_bump) / $bump_pitch)}]
  set column [expr {min($column, $bump_count - 1)}]
  set centre [expr {$first_bump + $column * $bump_pitch + $bump_pitch / 4}]
  set x [expr {round(($centre - $fifo_width / 2) / 0.054) * 0.054}]
  place_strip_macro $fifo $x R0
  incr index
}

# Statistics macros
# Both stand at the west end and face each other across the statistics
# logic, the bytes macro mirrored. We keep them off the core edge, far
# enough for a tapped row piece, so that the west pins have the whole
# height of the strip.
set bytes [find_macro $bytes_macro]
set latency [find_macro $latency_macro]
set bytes_width [expr {[[$bytes getMaster] getWidth] / double($units)}]
set bytes_left [expr {$core_left + $statistics_offset}]
place_strip_macro $bytes $bytes_left MY
place_strip_macro $latency [expr {$bytes_left + $bytes_width + $statistics_gap}] R0

# Taps
# Row pieces shorter than the tap rule allows, as in the channels between
# the partitions, are dropped.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# Channels
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set right [expr {$core_left + $index * ($partition_width + $channel_width)}]
  set left [expr {$right - $channel_width}]
  create_blockage -region [list $left $core_bottom $right $strip_bottom]
}

# North pins
# Request and response take the west three fifths, and the channel
# interfaces are packed into the east two fifths.
set core_right [expr {$core_left + $core_width}]
set blocked [strap_ends $m5_strap $core_left $core_right]
set north [ordered_ports $north_order]
set split [expr {$core_left + (1 - $channel_fraction) * $core_width}]
set channel_start [lsearch $north cmd0_valid]
place_edge_pins [lrange $north 0 [expr {$channel_start - 1}]] top $core_left $split $north_layer $blocked
place_edge_pins [lrange $north $channel_start end] top $split $core_right $north_layer $blocked

# West pins
# They fill the strip's height, north first.
set west [ordered_ports $west_order]
place_edge_pins [lreverse $west] left $strip_bottom $core_top $west_layer

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $north $west]} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

save_stage 1_floorplan

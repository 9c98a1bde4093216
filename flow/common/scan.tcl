# Scan flop swap

# Each plain flop has a scan twin of the same edge and output polarity. The
# kit's DFFHQx4 and DFFLQx4 have Q, and no scan flop has one, so synthesis
# must leave them out. No scan flop has an asynchronous reset either.
proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Replaces every plain flop by its twin under the same name, with the same
# nets, and ties SE to the scan enable port. SI stays open until the chains
# are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net == "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name] || [string match SDF* $master_name]} {
      continue
    }
    if {[scan_twin $master_name] == ""} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
    lappend flops $inst
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  return [llength $flops]
}

# Chain stitching
# After the first global placement each clock domain's flops are put in order
# along a serpentine, the domains are joined in a given order, and the
# sequence is cut into chains of equal length. A chain that passes from one
# domain into the next gets a lockup latch there.

# Clock port and active edge behind a clock pin
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {1} {
    if {$net == "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG} { set pin CLK }
      {^(BUF|HB)} { set pin A }
      {^INV} {
        set pin A
        set inverted [expr {!$inverted}]
      }
      default { error "clock net [$net getName] comes from [$inst getName], a $master" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc box_center {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Orders {inst x y} items band by band across the longer side of their
# bounding box, every other band backwards. Bands of sqrt(3 A / n) give
# about the shortest mean step between neighbours.
proc serpentine {items} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1.0)}]
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $items]))}]

  set keyed {}
  foreach item $items {
    lassign $item inst x y
    if {$width >= $height} {
      set index [expr {int(($x - $x_low) / $band)}]
      set along [expr {$index % 2 ? $height - ($y - $y_low) : $y - $y_low}]
    } else {
      set index [expr {int(($y - $y_low) / $band)}]
      set along [expr {$index % 2 ? $width - ($x - $x_low) : $x - $x_low}]
    }
    lappend keyed [list [expr {$index * 1e5 + $along}] $item]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc step_length {from to} {
  lassign $from - x0 y0
  lassign $to - x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_tie {iterm} {
  return [expr {$iterm != "" && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]}]
}

proc remove_unloaded_tie {net} {
  set driver [driver_of $net]
  if {[is_tie $driver] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Scan output port
# The RTL ties the scan outputs low, so synthesis drives each port from a
# tie cell, directly or through a port buffer. The buffer stays and takes
# the chain's last stage in place of the tie.
proc drive_scan_out {bterm net} {
  set old [$bterm getNet]
  if {$old == "NULL"} {
    $bterm connect $net
    return
  }
  set driver [driver_of $old]
  if {$driver == "" || [is_tie $driver]} {
    $bterm disconnect
    $bterm connect $net
    remove_unloaded_tie $old
    return
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    if {$tie_net == "NULL" || [is_tie [driver_of $tie_net]]} {
      $input disconnect
      $input connect $net
      if {$tie_net != "NULL"} {
        remove_unloaded_tie $tie_net
      }
      return
    }
  }
  error "[$bterm getName] is driven by [$inst getName], which is no tie"
}

# Scan output gate
# Each chain leaves through an AND with scan_en, so that the port holds 0
# outside shift. The modes that hold scan_en at 0 then see a constant port
# and time no path from the chain's last flop across the die to it.
proc gate_scan_out {net chain x y} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  set units [$block getDbUnitsPerMicron]
  $gate setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $gate setPlacementStatus PLACED

  # Repairs may size the gate but must not remap it or swap its pins
  $gate setDoNotTouch 1
  return $gated
}

proc chain_port {base index} {
  set bterm [[ord::get_db_block] findBTerm "$base\[$index\]"]
  if {$bterm == "NULL"} {
    error "no port $base\[$index\]"
  }
  return $bterm
}

# Stitches chain_count chains of at most limit flops, chain k from
# scan_in[k] to scan_out[k], and writes them to record a stage a line.
# Domains are {port edge} pairs and join in domain_order.
proc stitch_scan_chains {chain_count limit domain_order lockup_master record} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Flops by domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    if {[[$inst findITerm SI] getNet] != "NULL"} {
      error "[$inst getName] is already on a chain"
    }
    lassign [clock_source [$inst findITerm CLK]] port edge
    if {[string match SDFL* $master]} {
      set edge [expr {$edge == "rise" ? "fall" : "rise"}]
    }
    dict lappend domains [list $port $edge] [list $inst {*}[box_center [$inst getBBox]]]
  }
  foreach domain [dict keys $domains] {
    if {$domain ni $domain_order} {
      error "[llength [dict get $domains $domain]] flops on $domain, a clock with no place in the chain order"
    }
  }

  # One sequence over all domains
  # Each domain's run may go either way, and the first two runs are turned
  # so that the step between them, where a lockup may go, is short.
  set runs {}
  foreach domain $domain_order {
    if {[dict exists $domains $domain]} {
      lappend runs [lmap item [serpentine [dict get $domains $domain]] {list {*}$item $domain}]
    }
  }
  set sequence [lindex $runs 0]
  foreach run [lrange $runs 1 end] {
    set heads [list $sequence]
    if {$sequence == [lindex $runs 0]} {
      lappend heads [lreverse $sequence]
    }
    set best {}
    foreach head $heads {
      foreach tail [list $run [lreverse $run]] {
        set step [step_length [lindex $head end] [lindex $tail 0]]
        if {$best == {} || $step < [lindex $best 0]} {
          set best [list $step $head $tail]
        }
      }
    }
    set sequence [concat [lindex $best 1] [lindex $best 2]]
  }
  set total [llength $sequence]
  if {$total < $chain_count} {
    error "$total flops for $chain_count chains"
  }

  set channel [open $record w]
  puts $channel "# chain position kind instance cell clock x y"
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    if {$length > $limit} {
      error "chain $chain would hold $length flops, over the limit of $limit"
    }
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    # Lockup latches
    # A latch that is open while the launching clock is low holds the
    # launched bit for half a cycle, so the next domain's flop can take it
    # late. It stands halfway between the two flops and is clocked from
    # the launching flop's own clock pin.
    set stages {}
    set previous ""
    foreach member $members {
      lassign $member inst x y domain
      if {$previous != "" && $domain != [lindex $previous 3]} {
        if {$lockup_master == ""} {
          error "chain $chain passes from [lindex $previous 3] to $domain, and no lockup cell is given"
        }
        set master [[ord::get_db] findMaster $lockup_master]
        set latch [odb::dbInst_create $block $master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
        set latch_x [expr {([lindex $previous 1] + $x) / 2.0}]
        set latch_y [expr {([lindex $previous 2] + $y) / 2.0}]
        $latch setLocation [expr {round($latch_x * $units - [$master getWidth] / 2.0)}] \
          [expr {round($latch_y * $units - [$master getHeight] / 2.0)}]
        $latch setPlacementStatus PLACED
        lappend stages [list $latch $latch_x $latch_y [lindex $previous 3] lockup]
        puts [format "Chain %d: lockup from %s to %s at %.1f %.1f" $chain \
          [lindex $previous 3] $domain $latch_x $latch_y]
        incr lockups
      }
      lappend stages [list $inst $x $y $domain flop]
      set previous $member
    }

    # Wiring
    set in_port [chain_port scan_in $chain]
    set net [$in_port getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $net
    }
    set wire 0.0
    set last [list $in_port {*}[box_center [$in_port getBBox]]]
    set position 0
    foreach stage $stages {
      lassign $stage inst x y domain kind
      if {$kind == "lockup"} {
        [$inst findITerm D] connect $net
        set net [output_net $inst Q]
      } else {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
      }
      set wire [expr {$wire + [step_length $last $stage]}]
      set last $stage
      puts $channel [format "%d %d %s %s %s %s %.3f %.3f" $chain $position $kind [$inst getName] \
        [[$inst getMaster] getName] [join $domain :] $x $y]
      incr position
    }
    set out_port [chain_port scan_out $chain]
    drive_scan_out $out_port [gate_scan_out $net $chain [lindex $last 1] [lindex $last 2]]
    set wire [expr {$wire + [step_length $last [list $out_port {*}[box_center [$out_port getBBox]]]]}]
    puts [format "Chain %d: %d flops, about %.0f um of wire" $chain $length $wire]
  }
  close $channel
  return $lockups
}

# Scan enable tree
# Buffers and inverters from the port down, its depth, largest fanout and
# the worst slew at a scan flop's SE pin
proc report_scan_enable {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set levels 0
  set cells 0
  set most 0
  set loads 0
  set worst_slew 0.0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          incr cells
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr loads
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
      }
      set most [expr {max($most, $fanout)}]
    }
    set nets $next
    incr levels
  }
  puts [format "Scan enable %s: %d buffers and inverters in %d levels, fanout at most %d, %d loads, worst slew %.1f ps" \
    $port $cells [expr {$levels - 1}] $most $loads $worst_slew]
}

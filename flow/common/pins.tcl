# Pins in a fixed order along one edge

# Spreads the pins evenly from begin to end (microns along the edge, in the
# order given) on the tracks of one layer, keeps two tracks between pins and
# stays off the intervals in blocked, such as the ends of supply straps.
proc place_edge_pins {names edge begin end layer {blocked {}}} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  if {$edge == "top" || $edge == "bottom"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set tracks [lsort -integer -unique $tracks]
  if {[llength $tracks] < 2} {
    error "layer $layer has no tracks across the $edge edge"
  }
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step [expr {($end - $begin) / double([llength $names])}]

  set previous -1
  set index 0
  foreach name $names {
    set target [expr {round(($begin + ($index + 0.5) * $step) * $units)}]
    set least [expr {$previous < 0 ? 0 : $previous + 2 * $track_pitch}]
    set position -1
    foreach track $tracks {
      if {$track < $target || $track < $least} {
        continue
      }
      set free 1
      foreach interval $blocked {
        lassign $interval low high
        if {$track >= round($low * $units) && $track <= round($high * $units)} {
          set free 0
          break
        }
      }
      if {$free} {
        set position $track
        break
      }
    }
    if {$position < 0 || $position > round($end * $units)} {
      error "no free $layer track for $name on the $edge edge"
    }

    set along [expr {double($position) / $units}]
    switch $edge {
      top    { set location [list $along [expr {[$die yMax] / double($units)}]] }
      bottom { set location [list $along [expr {[$die yMin] / double($units)}]] }
      left   { set location [list [expr {[$die xMin] / double($units)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($units)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary

    set previous $position
    incr index
  }

  # read back, since the placer may move a pin to the nearest free track
  set previous -1
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {$edge == "top" || $edge == "bottom"} {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$center <= $previous} {
      error "pin $name is out of order on the $edge edge"
    }
    set previous $center
  }
}

# Port names bit by bit, each bus from its highest bit down, in the order of
# the patterns given.
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        if {$base == $pattern} {
          lappend matched [list $bit $name]
        }
      } elseif {$name == $pattern} {
        lappend matched [list 0 $name]
      }
    }
    if {$matched == {}} {
      error "no port matches $pattern"
    }
    foreach pair [lsort -integer -decreasing -index 0 $matched] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

# Stretches along the edge where a pair of supply straps ends, widened by a
# track each side. The offset places the first strap's centre from low.
proc strap_ends {strap low high} {
  set width [dict get $strap width]
  set pair [expr {$width + [dict get $strap spacing]}]
  set intervals {}
  for {set x [expr {$low + [dict get $strap offset]}]} {$x < $high} {set x [expr {$x + [dict get $strap pitch]}]} {
    lappend intervals [list [expr {$x - $width / 2 - 0.048}] [expr {$x + $pair + $width / 2 + 0.048}]]
  }
  return $intervals
}

# Lowest y at or below the given one that puts the macro's pins on their
# layer's tracks. place_macro -exact keeps the position as given, and the
# router reaches no pin that lies between tracks.
proc track_aligned_y {inst y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      break
    }
  }
  set pin [lindex [$mterm getMPins] 0]
  set shape [lindex [$pin getGeometry] 0]
  set layer [$shape getTechLayer]
  if {[$layer getDirection] != "HORIZONTAL"} {
    error "[$inst getName] has its pins on [$layer getName], which runs upright"
  }
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer -unique [$grid getGridY]]
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set origin [expr {round($y * $units)}]
  set steps [expr {int(floor(double($origin + $center - $offset) / $pitch))}]
  return [expr {double($offset + $steps * $pitch - $center) / $units}]
}

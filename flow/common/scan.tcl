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

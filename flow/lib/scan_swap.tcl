proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# plain flops that get a scan twin, less the excluded instances
proc scan_candidates {exclude} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![matches_any [$inst getName] $exclude]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# area of the netlist once the candidates carry their twins, in um2
proc scan_swapped_area {exclude} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr area [[$inst getMaster] getArea]
  }
  foreach inst [scan_candidates $exclude] {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    incr area [expr {[$twin getArea] - [[$inst getMaster] getArea]}]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($micron * $micron)}]
}

proc is_signal {iterm} {
  return [expr {[lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0}]
}

# The twin has more pins, so the flop is made anew under its own name.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

proc scan_swap {exclude report} {
  set db [ord::get_db]
  set swapped 0
  set kept [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      dict lappend kept "no scan twin ($master)" [$inst getName]
    } elseif {[matches_any [$inst getName] $exclude]} {
      dict lappend kept "excluded ($master)" [$inst getName]
    } else {
      replace_master $inst [$db findMaster $twin]
      incr swapped
    }
  }
  set channel [open $report w]
  puts $channel "swapped $swapped"
  dict for {reason names} $kept {
    puts $channel "kept [llength $names] $reason"
    foreach name [lsort $names] {
      puts $channel "  $name"
    }
  }
  close $channel
  puts "scan swap: $swapped flops, [dict size $kept] kinds kept plain, see $report"
  return $swapped
}

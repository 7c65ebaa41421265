set flow_faults {}

proc flow_fault {text} {
  global flow_faults
  puts "FAULT: $text"
  lappend flow_faults $text
}

# stop the stage with a nonzero exit once any check has failed
proc end_checks {stage} {
  global flow_faults
  if {[llength $flow_faults] > 0} {
    puts "$stage: [llength $flow_faults] failed checks"
    exit 1
  }
  puts "$stage: checks passed"
}

# read an SDC and count every object query in it that matched nothing
proc read_sdc_checked {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_empty_queries {}
  foreach query $queries {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list flow_QUERY {*}$args]]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_empty_queries "QUERY $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename flow_$query $query
  }
  if {$status} {
    flow_fault "constraints $file: $message"
  }
  foreach query $::sdc_empty_queries {
    flow_fault "constraints $file: $query matches nothing"
  }
}

# every path end must be timed
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    flow_fault "unconstrained endpoints, see $report"
  }
}

# every supply pin of every cell on a supply net, and each grid whole
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          flow_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
        }
      }
    }
  }
  if {$open > 10} {
    flow_fault "$open supply pins not connected in all"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      flow_fault "grid $net: $message"
    }
  }
}

# macros placed, fixed, inside the core, on the grid, apart, in a legal orientation
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
      flow_fault "macro $name in orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fault "macro $name outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      flow_fault "macro $name off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_fault "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macros checked: [llength $macros]"
}

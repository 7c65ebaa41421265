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

# Every path end must be timed. Behind a built tree the router's timer lists an input that
# drives nothing, once its delay has a reference pin, as an end of its own. OpenSTA does
# not, and such an input ends no path, so it is left out.
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set ends {}
  set unloaded {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {[llength [[$bterm getNet] getITerms]] == 0} {
        lappend unloaded $name
        continue
      }
    }
    lappend ends $name
  }
  if {[llength $unloaded] > 0} {
    puts "unconstrained check: [llength $unloaded] inputs that drive nothing left out ([lindex $unloaded 0] ...)"
  }
  if {[llength $ends] > 0} {
    flow_fault "[llength $ends] unconstrained endpoints, such as [lindex $ends 0], see $report"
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

# Every scan enable pin must hang on a buffer tree from the port, with no driver in it
# above the fanout limit. Repair may rebuild the tree, so it is checked after each stage.
proc check_scan_enable_tree {port fanout} {
  set block [ord::get_db_block]
  set enables 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      incr enables
    }
  }
  set reached 0
  set buffers 0
  set port_net [[$block findBTerm $port] getNet]
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > $fanout} {
        flow_fault "scan enable net [$net getName] drives [llength $loads] loads, over $fanout"
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          incr buffers
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
          incr reached
          if {$net eq $port_net} {
            flow_fault "scan enable of [$inst getName] hangs on the port without a buffer"
          }
        } else {
          flow_fault "scan enable reaches [$inst getName] ($master) through other than buffers"
        }
      }
    }
    set nets $next
  }
  if {$reached != $enables} {
    flow_fault "scan enable reaches $reached of $enables scan flops"
  }
  puts "scan enable: $enables scan flops through $buffers buffers"
}

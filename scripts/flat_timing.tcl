source scripts/targets_lib.tcl

set corner [target_setting CORNER slow]
set modes [target_setting MODES {full half shift}]
# ideal clocks only for a layout without a tree
set clocks [target_setting CLOCKS propagated]
set path_count [target_setting PATH_COUNT 10]

set port_netlist [target_setting PORT_NETLIST build/targets/lle_port.v]
set port_spef [string map [list CORNER $corner] [target_setting PORT_SPEF build/targets/lle_port.spef]]
set top_netlist [target_setting TOP_NETLIST build/targets/lle_top.v]
set top_spef [string map [list CORNER $corner] [target_setting TOP_SPEF build/targets/lle_top.spef]]
set top_sdc [target_setting TOP_SDC constraints/lle_top.MODE.sdc]

# where a pin lies: top, or the partition instance
proc hierarchy_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_port[0-9]+)/} $name -> inst]} {
    return $inst
  }
  return top
}

proc path_clock {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set slack_rows {}
set boundary_rows {}
set worst [dict create setup {} hold {}]

run_targets "flat_timing $corner" {
  if {$clocks ni {propagated ideal}} {
    error "CLOCKS is $clocks, not propagated or ideal"
  }
  read_corner_liberty $corner
  set spefs [list $top_spef $port_spef]
  link_netlists lle_top [list $port_netlist $top_netlist] $spefs

  # With a built tree the port budgets count from the mean arrival at the registers, here over
  # both levels' registers, as the sign-off reads them after the tree. Without this the
  # constraints time every port from the ideal clock at its pin. The PHY lanes count from their
  # clock pins either way, as at both levels.
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  foreach mode $modes {
    if {$mode ne [lindex $modes 0]} {
      relink lle_top $spefs
    }
    read_constraints [list [mode_sdc $top_sdc $mode]]
    set flat_mode $mode
    source scripts/flat_timing.sdc
    if {$clocks eq "propagated"} {
      set_propagated_clock [all_clocks]
    }
    set boundary [get_pins u_port*/*]
    if {[llength $boundary] == 0} {
      error "no partition pins to cross"
    }

    foreach {check delay} {setup max hold min} {
      # worst path and failing ends captured by each clock
      foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
          continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set failing 0
        foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
          if {[get_property $end slack] < 0} {
            incr failing
          }
        }
        lappend slack_rows [list $mode $check $clock [ps $slack] $failing [get_full_name [get_property $path endpoint]]]
        set now [dict get $worst $check]
        if {$now eq "" || $slack < [lindex $now 0]} {
          dict set worst $check [list $slack "$mode $clock"]
        }
      }

      # the worst of every path group, which also holds ends without a capturing clock
      foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        set clock [path_clock $path endpoint]
        if {$clock eq "-"} {
          lappend slack_rows [list $mode $check (none) [ps $slack] - $end]
        }
        set now [dict get $worst $check]
        if {$now eq "" || $slack < [lindex $now 0]} {
          dict set worst $check [list $slack "$mode $clock, $end"]
        }
      }

      # worst paths across a partition's edge
      set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
      foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend boundary_rows [list $mode $check [ps [get_property $path slack]] \
          "[hierarchy_of $start]>[hierarchy_of $end]" "[path_clock $path startpoint]>[path_clock $path endpoint]" \
          [get_full_name $start] [get_full_name $end]]
      }
    }
  }

  puts ""
  puts "flat timing, $corner corner, $clocks clocks"
  set format "%-6s %-6s %-10s %10s %8s  %s"
  puts [format $format mode check clock slack_ps failing "worst end"]
  foreach row $slack_rows {
    puts [format $format {*}$row]
  }
  puts ""
  puts "worst paths across a partition's edge"
  set format "%-6s %-6s %10s  %-18s %-22s %s"
  puts [format $format mode check slack_ps from>to clocks "start / end"]
  foreach row $boundary_rows {
    puts [format $format {*}[lrange $row 0 4] [lindex $row 5]]
    puts [format "%76s%s" "" [lindex $row 6]]
  }
  puts ""
  foreach check {setup hold} {
    set now [dict get $worst $check]
    if {$now eq ""} {
      puts "FAIL flat $check, $corner corner, $clocks clocks: no path timed"
      target_fault "no $check path"
      continue
    }
    lassign $now slack where
    set line "flat $check, $corner corner, $clocks clocks: worst slack [ps $slack] ps ($where)"
    if {$slack < 0} {
      puts "FAIL $line"
      target_fault "flat $check slack negative"
    } else {
      puts "PASS $line"
    }
  }
}

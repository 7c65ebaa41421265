proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register file clock pins on a net, taken off it
proc detach_register_files {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match fakeregfile_* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "clock: [llength $pins] register file clock pins off [$net getName] for the build"
  return $pins
}

# tree buffers below a root net whose output reaches a sink other than a tree cell
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} {
          continue
        }
        set output [output_net $inst]
        if {$output eq "NULL"} {
          continue
        }
        set sinks 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![is_tree_cell [$load getInst]]} {
            incr sinks
          }
        }
        if {$sinks > 0} {
          lappend leaves $inst
        }
        lappend next $output
      }
    }
    set nets $next
  }
  return $leaves
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each register file's clock pins get a buffer of their own, placed at the
# pins and fed from the net ahead of the nearest leaf that clocks flops, so
# that they sit as deep in the tree as those flops. Leaves of the partitions'
# and the clock gates' branches come some 110 to 150 ps earlier and are never
# taken. The pins (25 fF each) stay off the leaf nets themselves: three register
# files on one leaf put its flops 100 ps late.
proc attach_register_files {root pins buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set leaves {}
  foreach leaf [tree_leaves $root] {
    foreach load [[output_net $leaf] getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![string match ICG* $load_master]} {
        lappend leaves $leaf
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "clock: no leaf below [$root getName] clocks a flop"
  }
  set by_inst [dict create]
  foreach iterm $pins {
    dict lappend by_inst [[$iterm getInst] getName] $iterm
  }
  dict for {name iterms} $by_inst {
    lassign [iterm_xy [lindex $iterms 0]] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [iterm_xy [$leaf findITerm A]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [[$nearest findITerm A] getNet]
    set stem [string map {. _ \\ "" [ _ ] _} $name]
    set net [odb::dbNet_create $block ${stem}_clk]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $master ${stem}_clkbuf]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "clock: %s fed ahead of leaf %s, %.1f um away" $name [$nearest getName] [um $best]]
  }
  puts "clock: [dict size $by_inst] register files on their own buffers at flop leaf depth"
}

# Each clock gate moves to the centre of the registers that it clocks, so that
# its branch starts where its sinks are. Legalization follows.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$sum_x / $count - [$box getDX] / 2}] [expr {$sum_y / $count - [$box getDY] / 2}]
    incr moved
  }
  puts "clock gates: $moved moved to the centre of their registers"
}

# A clock buffer draws its whole net's switching current through one spot of
# its row's rails. Midway between the M5 straps, the rails' own drop put the
# leaf buffers at 16.5 mV against the 14 mV share, so each buffer of the given
# masters that drives a clock net is centred on its nearest pair of straps.
# Legalization follows.
proc center_on_straps {masters} {
  set block [ord::get_db_block]
  array set centers {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
          lappend centers($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      }
    }
  }
  set power [lsort -integer -unique $centers(VDD)]
  set ground [lsort -integer -unique $centers(VSS)]
  if {[llength $power] == 0 || [llength $ground] == 0} {
    error "no M5 straps to centre the clock buffers on"
  }
  set pairs {}
  foreach x $power {
    set nearest [lindex $ground 0]
    foreach other $ground {
      if {abs($other - $x) < abs($nearest - $x)} {
        set nearest $other
      }
    }
    lappend pairs [expr {($x + $nearest) / 2}]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set best [lindex $pairs 0]
    foreach pair $pairs {
      if {abs($pair - $center) < abs($best - $center)} {
        set best $pair
      }
    }
    set x [expr {$best - [$box getDX] / 2}]
    set x [expr {round(double($x) / $site_width) * $site_width}]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "clock buffers: $moved centred on the M5 strap pairs"
}

# midpoint of the early and late arrival of a clock's rising edge at a pin
proc pin_latency {pin clock scene} {
  set times [pin_arrival $pin $clock $scene]
  if {$times eq ""} {
    error "clock $clock does not reach [get_full_name $pin]"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# In shift the partitions' own constraints take their scan clock and core clock
# pins as one clock edge, but the core clock pin lies behind the scan
# multiplexer and the whole tree. Each scan clock pin is delayed by a buffer
# chain until its gap to the core clock pin, averaged over the corners, is
# within the tolerance. A chain speeds up more than the tree at the fast
# corner, so the gaps of the corners straddle zero.
proc scan_clock_gap {partition} {
  global view_corners
  estimate_parasitics -placement
  set gaps {}
  foreach corner $view_corners {
    lappend gaps [expr {[pin_latency [get_pins $partition/core_clk] scan_clk $corner] -
                        [pin_latency [get_pins $partition/scan_clk] scan_clk $corner]}]
  }
  return $gaps
}

proc balance_scan_clock {buffer tolerance} {
  set_case_analysis 1 [get_ports scan_mode]
  set block [ord::get_db_block]
  set chains {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "lle_port"} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/scan_clk]
    lassign [iterm_xy [$inst findITerm scan_clk]] x y
    set count 0
    set gaps [scan_clock_gap $name]
    while {[tcl::mathop::+ {*}$gaps] / [llength $gaps] > $tolerance} {
      insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name ${name}_scan_delay -net_name ${name}_scan_delay
      incr count
      if {$count > 40} {
        error "scan clock of $name: $count buffers and still gaps of $gaps ps"
      }
      set gaps [scan_clock_gap $name]
    }
    lappend chains "$name $count buffers, gaps [lmap gap $gaps {format %.1f $gap}] ps"
  }
  unset_case_analysis [get_ports scan_mode]
  foreach chain $chains {
    puts "scan clock: $chain"
  }
}

# scan_en reaches every scan flop through buffers, none straight from the port
proc check_scan_enable {{fanout_max 32}} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set reached 0
  set nets [list $port_net]
  set level 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
          incr reached
          if {$level == 0} {
            flow_fault "scan enable pin [$inst getName]/SE hangs on the port"
          }
        }
      }
      if {$loads > $fanout_max} {
        flow_fault "scan enable net [$net getName] has $loads loads"
      }
    }
    set nets $next
    incr level
  }
  if {$reached != $flops} {
    flow_fault "scan enable tree reaches $reached of $flops scan flops"
  }
  puts "scan enable: $reached scan flops through $level levels"

  # Each partition's pin reaches the port through buffers whose nets carry no scan
  # enable of the top, and the last nets before the port are held.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lle_port"} {
      continue
    }
    set net [[$inst findITerm scan_en] getNet]
    set hops 0
    set held 0
    while {$net ne "NULL" && $net ne $port_net && $hops < 64} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          flow_fault "scan enable of [$inst getName] shares net [$net getName] with the top's scan flops"
        }
      }
      incr held [$net isDoNotTouch]
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        flow_fault "scan enable of [$inst getName] is driven by other than buffers at net [$net getName]"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr hops
    }
    if {$net ne $port_net || ![$net isDoNotTouch] || $held == 0} {
      flow_fault "scan enable of [$inst getName] does not reach the port through held nets"
    } else {
      puts "scan enable: [$inst getName] through $hops buffers"
    }
  }
}

# The partition's own clock tree insertion at one of its clock pins, from its
# view: the late rise table's entry at the sharpest edge, since the top drives
# each clock pin from a buffer.
proc partition_insertion {lib_file {pin core_clk}} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp "pin\\(\"$pin\"\\)(.*?)\n    pin\\(" $text -> body]} {
    error "no $pin pin in $lib_file"
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE, ]+)"\)} $body -> values]} {
    return 0.0
  }
  return [lindex [split [string map {" " ""} $values] ,] 0]
}

# early and late arrival of a clock's rising edge at a pin, in one scene
proc pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc clock_tree_line {corner group times} {
  set early [dict get $times early]
  set late [dict get $times late]
  if {[llength $late] == 0} {
    return [format "%-6s %-15s %6d" $corner $group 0]
  }
  set skew [expr {max([tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early],
                      [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late])}]
  return [format "%-6s %-15s %6d %12.1f %12.1f %9.1f" $corner $group [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $skew]
}

# Core clock insertion and skew at the top's flops, the register files and the
# partitions' core clock pins plus their own insertion, each corner. scan_mode
# is held at 0 meanwhile, since through the scan multiplexer it reaches the
# clock pins as data.
proc report_clock_tree {stem {clock core_clk}} {
  global view_corners port_views port_corner_names
  set_case_analysis 0 [get_ports scan_mode]
  set groups [dict create flops {} register_files {} partitions {}]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master eq "lle_port"} {
      if {[get_property $pin name] eq "core_clk"} {
        dict lappend groups partitions $pin
      }
    } elseif {[string match fakeregfile* $master]} {
      dict lappend groups register_files $pin
    } elseif {![get_property $cell is_macro]} {
      dict lappend groups flops $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] \
    -filter "name == wclk"] {
    dict lappend groups register_files $pin
  }
  # skew compares like with like, early with early and late with late
  set channel [open $stem.clock_tree w]
  puts $channel [format "%-6s %-15s %6s %12s %12s %9s" corner sinks count early_min_ps late_max_ps skew_ps]
  foreach corner $view_corners {
    set inner [partition_insertion $port_views/lle_port.[dict get $port_corner_names $corner].lib]
    set all [dict create early {} late {}]
    dict for {group pins} $groups {
      set times [dict create early {} late {}]
      foreach pin $pins {
        set arrival [pin_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        lassign $arrival early late
        if {$group eq "partitions"} {
          set early [expr {$early + $inner}]
          set late [expr {$late + $inner}]
        }
        dict lappend times early $early
        dict lappend times late $late
        dict lappend all early $early
        dict lappend all late $late
      }
      puts $channel [clock_tree_line $corner $group $times]
    }
    puts $channel [clock_tree_line $corner all $all]
    puts $channel [format "%-6s partition insertion from its view %.1f ps" $corner $inner]
  }

  # in shift, each partition's scan clock pin against its core clock pin
  set_case_analysis 1 [get_ports scan_mode]
  puts $channel [format "\n%-6s %-10s %14s %14s %9s" corner partition scan_clk_ps core_clk_ps gap_ps]
  foreach corner $view_corners {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lle_port"] -filter "name == core_clk"] {
      set partition [get_name [$pin instance]]
      set core [pin_latency $pin scan_clk $corner]
      set scan [pin_latency [get_pins $partition/scan_clk] scan_clk $corner]
      puts $channel [format "%-6s %-10s %14.1f %14.1f %9.1f" $corner $partition $scan $core [expr {$core - $scan}]]
    }
  }
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
  close $channel
  foreach corner $view_corners {
    report_clock_skew -scenes $corner -include_internal_latency -digits 1 > $stem.$corner.skew
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $stem.$corner.latency
  }
  unset_case_analysis [get_ports scan_mode]
}

source scripts/targets_lib.tcl

set level [target_setting LEVEL lle_port]
set corner [target_setting CORNER slow]
set modes [target_setting MODES {full half shift}]
set clock_limits {port {skew 80 insertion 350} core {skew 100 insertion 600}}
# the targets hold at the slow corner, the fast one is for information
set judged [expr {$corner eq "slow"}]

set port_netlist [target_setting PORT_NETLIST build/targets/lle_port.v]
set port_spef [string map [list CORNER $corner] [target_setting PORT_SPEF build/targets/lle_port.spef]]
set port_sdc [target_setting PORT_SDC constraints/lle_port.MODE.sdc]
set top_netlist [target_setting TOP_NETLIST build/targets/lle_top.v]
set top_spef [string map [list CORNER $corner] [target_setting TOP_SPEF build/targets/lle_top.spef]]
set top_sdc [target_setting TOP_SDC constraints/lle_top.MODE.sdc]
set port_view [target_setting PORT_LIB build/lle_port/views/lle_port.$corner.lib]

# Clock tree delay inside the partition's timing view, rising sinks, in ps, at the input
# transition that the pin sees. The tables run from 0 ps up to the pin's max_transition (314.8
# ps at SS), which no built tree comes near: read at their ends, the smallest early and the
# largest late delay, the view alone put some 22 ps of skew into the top's core tree.
proc view_latency {file pin side slew} {
  global view_cache
  set key [list $file $pin $side]
  if {![info exists view_cache($key)]} {
    set view_cache($key) [read_view_tables $file $pin $side]
  }
  set delays {}
  foreach table $view_cache($key) {
    lappend delays [table_value {*}$table $slew]
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$delays]
  }
  return [tcl::mathfunc::min {*}$delays]
}

# linear in the input transition between the table's points, held at its ends
proc table_value {index values slew} {
  if {[llength $index] != [llength $values]} {
    error "clock tree table has [llength $values] values for [llength $index] transitions"
  }
  if {[llength $values] == 1 || $slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# {index values} of each rising clock tree table at a pin, in ps; a scalar table has index {0}
proc read_view_tables {file pin side} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ns"} {
    set scale 1000.0
  }
  set name [string map {[ \\[ ] \\]} $pin]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$name\"?\\s*\\)" $text match]} {
    error "view $file has no pin $pin"
  }
  set group [brace_group $text [string first "\{" $text [lindex $match 1]]]
  set tables {}
  set start 0
  while {[regexp -indices -start $start {timing\s*\(\s*\)} $group match]} {
    set timing [brace_group $group [string first "\{" $group [lindex $match 1]]]
    set start [expr {[lindex $match 1] + [string length $timing]}]
    if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path" $timing] ||
        [regexp {timing_sense\s*:\s*negative_unate} $timing]} {
      continue
    }
    if {![regexp -indices {cell_rise\s*\(\s*([^)\s]*)\s*\)\s*\{} $timing match template]} {
      continue
    }
    set body [brace_group $timing [lindex $match 1]]
    if {![regexp {values\s*\(([^)]*)\)} $body -> numbers]} {
      error "view $file: a $side clock tree table at $pin has no values"
    }
    set values [lmap value [regexp -all -inline {[-+0-9.eE]+} $numbers] {expr {$value * $scale}}]
    set template [string range $timing {*}$template]
    set shape [template_text $text $template]
    if {[regexp {variable_1\s*:\s*(\w+)} $shape -> variable] && $variable ne "input_net_transition"} {
      error "view $file: the $side clock tree table at $pin is indexed by $variable"
    }
    if {[regexp {index_1\s*\(([^)]*)\)} $body -> points]} {
    } elseif {[llength $values] == 1} {
      set points 0
    } elseif {![regexp {index_1\s*\(([^)]*)\)} $shape -> points]} {
      error "view $file: no transitions for the $side clock tree table at $pin ($template)"
    }
    set index [lmap point [regexp -all -inline {[-+0-9.eE]+} $points] {expr {$point * $scale}}]
    lappend tables [list $index $values]
  }
  if {[llength $tables] == 0} {
    error "view $file gives no $side clock tree delay at $pin"
  }
  return $tables
}

proc template_text {text template} {
  if {$template eq "" || $template eq "scalar"} {
    return ""
  }
  set pattern [format {lu_table_template\s*\(\s*"?%s"?\s*\)\s*\{} $template]
  if {![regexp -indices $pattern $text match]} {
    return ""
  }
  return [brace_group $text [lindex $match 1]]
}

# the text between the brace at index and its partner
proc brace_group {text index} {
  set depth 0
  set length [string length $text]
  for {set i $index} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $index $i]
        }
      }
    }
  }
  error "unbalanced braces in a Liberty group"
}

proc is_macro {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

# Register and macro clock pins behind a driver pin or port. The walk passes buffers, inverters,
# clock gates and any other gate, and enters partitions through their pins. A hierarchical
# pin's inner net carries the pin's own name in the written netlists.
proc tree_sinks {root} {
  set sinks {}
  set visited [dict create]
  set nets [list [get_nets -of_objects $root]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $index]] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name] || [get_property $pin direction] ne "input"} {
        continue
      }
      dict set visited $name 1
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet $name]
        if {[llength $inner] != 1} {
          error "clock walk cannot enter $name"
        }
        lappend nets $inner
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[is_macro $cell]} {
        if {[llength [get_property $pin clocks]] > 0} {
          lappend sinks $pin
        }
      } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
        }
      } else {
        foreach output [get_pins -quiet -of_objects $cell] {
          if {[get_property $output direction] eq "output"} {
            set net [get_nets -quiet -of_objects $output]
            if {[llength $net] == 1} {
              lappend nets $net
            }
          }
        }
      }
    }
  }
  return $sinks
}

# arrival of a clock at its source pins, late or early, so that insertion counts from the pin
proc source_arrival {clock side} {
  set arrivals {}
  foreach source [get_property $clock sources] {
    set arrival [get_property $source arrival_${side}_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# partition pin: the clock tree delay that the view adds behind it
proc view_delay {view pin side} {
  set slew [get_property $pin slew_${side}_rise]
  if {![string is double -strict $slew]} {
    error "no transition at [get_full_name $pin]"
  }
  set inside [view_latency $view [get_name $pin] $side $slew]
  # a view written before the tree was built shows none
  if {$inside <= 0.0} {
    set ::view_gap 1
    if {![info exists ::ideal_view([get_name $pin])]} {
      set ::ideal_view([get_name $pin]) 1
      puts "error: view $view gives no clock tree delay at [get_name $pin]: written from ideal clocks"
    }
  }
  return $inside
}

# {pin {late early}} of each sink: rising arrival without derates, less the source's arrival
proc sink_insertions {sinks {view ""}} {
  set result {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "no clock arrival at $name"
    }
    set arrivals {}
    foreach side {max min} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "no clock arrival at $name"
      }
      set arrival [expr {$arrival - [source_arrival [lindex $clocks 0] $side]}]
      if {$view ne "" && [get_property [get_cells -of_objects $pin] is_macro]} {
        set arrival [expr {$arrival + [view_delay $view $pin $side]}]
      }
      lappend arrivals $arrival
    }
    lappend result $name $arrivals
  }
  return $result
}

# Registers and register files that no measured tree reaches. The clock multiplexers' own
# synchronizers run on the PHY clocks ahead of the trees.
proc unmeasured_sinks {measured} {
  set missing {}
  foreach cell [get_cells -hierarchical -filter "is_sequential==1" *] {
    if {[get_property $cell is_clock_gate] || [string match *_clkmux.* [get_full_name $cell]]} {
      continue
    }
    set memory [get_property $cell is_memory]
    foreach pin [get_pins -of_objects $cell] {
      if {($memory || [get_property $pin is_register_clock]) && [llength [get_property $pin clocks]] > 0 &&
          ![dict exists $measured [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
  }
  return $missing
}

# roots of every tree at this level: {tree kind root-or-pins}
proc level_trees {level mode} {
  global target_ports
  switch $level {
    lle_port {
      return [list \
        core core [get_ports core_clk] \
        rx port [get_pins u_rx_clkmux.u_scan_mux/Y] \
        tx port [get_pins u_tx_clkmux.u_scan_mux/Y]]
    }
    lle_top {
      # Every mode has the port clock on both PHY clock pins, and the view gives its arcs and
      # tree delay at the full-rate pin, so the top sees each port tree there.
      set trees [list core core [get_pins u_core_clk_mux.u_scan_mux/Y]]
      foreach port $target_ports {
        foreach side {rx tx} {
          lappend trees p${port}_$side port [list pins [get_pins u_port$port/${side}_clk_full]]
        }
      }
      return $trees
    }
    flat {
      set trees [list core core [get_pins u_core_clk_mux.u_scan_mux/Y]]
      foreach port $target_ports {
        foreach side {rx tx} {
          lappend trees p${port}_$side port [get_pins u_port$port/u_${side}_clkmux.u_scan_mux/Y]
        }
      }
      return $trees
    }
  }
  error "no level $level, only lle_port, lle_top and flat"
}

set rows {}
set extremes {}
set blind [dict create]
set worst [dict create]

run_targets "clock_tree $level $corner" {
  set view ""
  switch $level {
    lle_port {
      set netlists [list $port_netlist]
      set spefs [list $port_spef]
      set sdc $port_sdc
      set design lle_port
      read_corner_liberty $corner
    }
    lle_top {
      set netlists [list $top_netlist]
      set spefs [list $top_spef]
      set sdc $top_sdc
      set design lle_top
      set view [need_file $port_view "partition view"]
      read_corner_liberty $corner [list $view]
    }
    flat {
      set netlists [list $port_netlist $top_netlist]
      set spefs [list $top_spef $port_spef]
      set sdc $top_sdc
      set design lle_top
      read_corner_liberty $corner
    }
    default {
      error "no level $level, only lle_port, lle_top and flat"
    }
  }
  link_netlists $design $netlists $spefs

  foreach mode $modes {
    if {$mode ne [lindex $modes 0]} {
      relink $design $spefs
    }
    read_constraints [list [mode_sdc $sdc $mode]]
    if {$level eq "flat"} {
      set flat_mode $mode
      source scripts/flat_timing.sdc
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set measured [dict create]
    foreach {tree kind root} [level_trees $level $mode] {
      if {[lindex $root 0] eq "pins"} {
        set sinks [lindex $root 1]
      } else {
        set sinks [tree_sinks $root]
      }
      if {[llength $sinks] == 0} {
        error "$mode $tree: no register or macro clock pin found"
      }
      set view_gap 0
      set insertions [sink_insertions $sinks $view]
      if {$view_gap} {
        dict set blind $kind 1
      }
      set measured [dict merge $measured $insertions]
      set last [lrange [lsort -real -stride 2 -index {1 0} -decreasing $insertions] 0 1]
      set late_first [lrange [lsort -real -stride 2 -index {1 0} $insertions] 0 1]
      set first [lrange [lsort -real -stride 2 -index {1 1} $insertions] 0 1]
      set names [lsort -unique [lmap pin $sinks {lmap clock [get_property $pin clocks] {get_name $clock}}]]
      set high [lindex $last 1 0]
      set low [lindex $first 1 1]
      set spread [expr {$high - [lindex $late_first 1 0]}]
      # skew is taken from the latest late arrival to the earliest early one
      set skew [expr {$high - $low}]
      # insertion is defined from the functional clock pins, so shift shows it for information
      set limit_skew [dict get $clock_limits $kind skew]
      set limit_insertion [expr {$mode eq "shift" ? "-" : [dict get $clock_limits $kind insertion]}]
      set result ok
      if {$skew > $limit_skew || ($limit_insertion ne "-" && $high > $limit_insertion)} {
        set result miss
      }
      # the partition's core tree has no target of its own, it is judged across the hierarchy
      if {$level eq "lle_port" && $kind eq "core"} {
        set limit_skew -
        set limit_insertion -
        set result -
      }
      lappend rows [list $mode $tree [join [lsort -unique [concat {*}$names]] ,] [llength $sinks] \
        [ps $low] [ps $high] [ps $spread] [ps $skew] $limit_skew $limit_insertion $result]
      lappend extremes [list $mode $tree [lindex $first 0] [ps $low] [lindex $last 0] [ps $high]]
      if {$result ne "-"} {
        foreach {figure value limit} [list skew $skew $limit_skew insertion $high $limit_insertion] {
          if {$limit eq "-"} {
            continue
          }
          set key "$kind $figure"
          if {![dict exists $worst $key] || $value - $limit > [lindex [dict get $worst $key] 0] - $limit} {
            dict set worst $key [list $value $limit "$mode $tree"]
          }
        }
      }
    }
    set missing [unmeasured_sinks $measured]
    if {[llength $missing] > 0} {
      puts "$mode: [llength $missing] clocked register pins on no measured tree, such as [lrange $missing 0 4]"
      target_fault "$mode: registers on no measured tree"
    }
  }

  puts ""
  puts "clock trees, $level, $corner corner, propagated, without derates"
  puts "early and late: earliest early and latest late arrival, spread: of the late arrivals alone"
  set format "%-6s %-8s %-10s %6s %9s %9s %9s %8s %6s %6s %6s"
  puts [format $format mode tree clock sinks early_ps late_ps spread_ps skew_ps skew<= ins<= result]
  foreach row $rows {
    puts [format $format {*}$row]
  }
  puts ""
  puts "earliest and latest sink of each tree"
  foreach row $extremes {
    puts [format "%-6s %-8s %10s %s\n%-15s %10s %s" [lindex $row 0] [lindex $row 1] [lindex $row 3] \
      [lindex $row 2] "" [lindex $row 5] [lindex $row 4]]
  }
  puts ""
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] value limit where
    set line "$key at $level, $corner corner: worst [ps $value] ps ($where), limit $limit ps"
    if {[dict exists $blind [lindex $key 0]]} {
      puts "FAIL $line, not measured: the partition's view gives no tree delay"
      target_fault "$key not measured"
    } elseif {!$judged} {
      puts "INFO $line"
    } elseif {$value > $limit} {
      puts "FAIL $line"
      target_fault "$key over its limit"
    } else {
      puts "PASS $line"
    }
  }
}

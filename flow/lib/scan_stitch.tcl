source flow/lib/scan_swap.tcl

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a clock pin: walk back through buffers, inverters and clock
# gates to a port or a cell that the domain table names.
proc clock_domain {iterm domains} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      dict for {domain roots} $domains {
        if {[matches_any [$bterm getName] $roots]} {
          return $domain
        }
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain roots} $domains {
      if {[matches_any [$inst getName] $roots]} {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set through [input_iterm $inst A]
    } elseif {[string match ICG* $master]} {
      set through [input_iterm $inst CLK]
    } else {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Order one group of flops as a U: down the west half, up the east half, so
# that the chain starts and ends at the north edge where the scan pins are.
proc u_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set down [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $west]
  set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $east]
  return [concat $down $up]
}

proc connect_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_inst {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    incr x [inst_x $inst]
    incr y [inst_y $inst]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Drive a list of input pins, kept in chain order, from a port through a tree of
# buffers with at most fanout loads each.
proc buffer_tree {port_net loads buffer fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set level 0
  while {[llength $loads] > $fanout} {
    set drivers {}
    set count [expr {int(ceil([llength $loads] / double($fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set index 0} {$index < [llength $loads]} {incr index $size} {
      set group [lrange $loads $index [expr {$index + $size - 1}]]
      set name ${prefix}_l${level}_[llength $drivers]
      set net [odb::dbNet_create $block ${name}_net]
      lassign [centroid $group] x y
      set inst [new_inst $block $master $name $x $y]
      foreach load $group {
        connect_iterm $load $net
      }
      [$inst findITerm Y] connect $net
      lappend drivers [$inst findITerm A]
    }
    set loads $drivers
    incr level
  }
  foreach load $loads {
    connect_iterm $load $port_net
  }
  return $level
}

# Stitch the scan flops into chains of at most limit flops within a clock
# domain, by location, and hang scan_en on a buffer tree.
proc scan_stitch {domains limit first_stage buffer fanout report} {
  set block [ord::get_db_block]
  set members [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_domain [$inst findITerm CLK] $domains]
    if {$domain eq ""} {
      lappend unknown [$inst getName]
    } else {
      dict lappend members $domain $inst
    }
  }
  if {[llength $unknown] > 0} {
    error "scan flops with no known clock domain: [llength $unknown], such as [lindex $unknown 0]"
  }

  # Chains per domain: as many as the limit needs, or where the ports run short,
  # each spare port to the domain with the longest chains.
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
  set counts [dict create]
  set needed 0
  dict for {domain flops} $members {
    dict set counts $domain [expr {int(ceil([llength $flops] / double($limit)))}]
    incr needed [dict get $counts $domain]
  }
  if {$needed > $ports} {
    dict for {domain flops} $members {
      dict set counts $domain 1
    }
    for {set spare [expr {$ports - [dict size $members]}]} {$spare > 0} {incr spare -1} {
      set longest ""
      dict for {domain flops} $members {
        set length [expr {[llength $flops] / double([dict get $counts $domain])}]
        if {$longest eq "" || $length > $longest_length} {
          set longest $domain
          set longest_length $length
        }
      }
      dict incr counts $longest
    }
  }
  set chains {}
  foreach domain [lsort [dict keys $members]] {
    set flops [dict get $members $domain]
    set count [dict get $counts $domain]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    for {set index 0} {$index < [llength $by_x]} {incr index $size} {
      set chain [u_order [lrange $by_x $index [expr {$index + $size - 1}]]]
      # a synchronizer's first stage never ends a chain
      set last [expr {[llength $chain] - 1}]
      set move $last
      while {$move >= 0 && [matches_any [[lindex $chain $move] getName] $first_stage]} {
        incr move -1
      }
      if {$move < 0} {
        error "chain of $domain holds only synchronizer first stages"
      }
      if {$move != $last} {
        set end [lindex $chain $move]
        set chain [concat [lreplace $chain $move $move] [list $end]]
      }
      lappend chains [list $domain $chain]
    }
  }


  # chains to ports from west to east
  set chains [lsort -command {apply {{a b} {
    expr {[inst_x [lindex [lindex $a 1] 0]] - [inst_x [lindex [lindex $b 1] 0]]}
  }}} $chains]
  set lo [[ord::get_db] findMaster [lindex $::tie_low_cell 0]]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set channel [open $report w]
  puts $channel [format "%-6s %-10s %6s  %s" chain domain flops "first .. last"]
  set enables {}
  for {set index 0} {$index < $ports} {incr index} {
    set in_net [[$block findBTerm scan_in\[$index\]] getNet]
    set out_bterm [$block findBTerm scan_out\[$index\]]
    set out_net [$out_bterm getNet]

    # the output port loses whatever drove it in the netlist
    set driver [driver_iterm $out_net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      $driver disconnect
      set used 0
      foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }

    if {$index >= [llength $chains]} {
      lassign [$out_bterm getFirstPinLocation] found x y
      set tie [new_inst $block $lo scan_tie_$index $x $y]
      [$tie findITerm [lindex $::tie_low_cell 1]] connect $out_net
      puts $channel [format "%-6d %-10s %6d" $index unused 0]
      continue
    }

    lassign [lindex $chains $index] domain flops
    set previous $in_net
    foreach flop $flops {
      connect_iterm [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
        [$flop findITerm QN] connect $previous
      }
      lappend enables [$flop findITerm SE]
    }
    set last [lindex $flops end]
    set out_buffer [new_inst $block $buffer_master scan_out_buf_$index [inst_x $last] [inst_y $last]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    puts $channel [format "%-6d %-10s %6d  %s .. %s" $index $domain [llength $flops] \
      [[lindex $flops 0] getName] [$last getName]]
  }

  set enable_net [[$block findBTerm scan_en] getNet]
  set levels [buffer_tree $enable_net $enables $buffer $fanout scan_en_tree]
  puts $channel "scan_en: [llength $enables] loads, $levels buffer levels"
  close $channel
  puts "scan stitch: [llength $chains] chains, see $report"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The nets between the ports and their buffers are held, so that no repair
# takes a port buffer out again: setup repair after the tree once left an
# engine input of the top, and a reset input of the partition, on logic.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "ports: $held nets between ports and their buffers held"
}

# Every port that switches meets buffers and nothing else; tied outputs and unread
# inputs are left out.
proc check_port_buffers {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  if {[llength $bare] > 0} {
    flow_fault "[llength $bare] ports without a buffer of their own, such as [lrange $bare 0 4]"
  }
  puts "ports: [llength [[ord::get_db_block] getBTerms]] checked for buffers"
}

# Buffers of the given master put in one by one just ahead of an output port's
# own buffer, each on that buffer's place for the legalizer to spread. They are
# held, since a later repair may resize or remove cells put in by hand, and the
# flow's own mode does not time the paths that need them.
proc pad_output {port master count} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad_output: no port $port"
  }
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![is_buffer $buffer]} {
    error "pad_output: $port has no buffer of its own"
  }
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$buffer getName]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$buffer getLocation] x y
  set name [string map {[ _ ] ""} $port]_hold
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $input] -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $cell
    lappend cells [get_name $cell]
  }
  return $cells
}

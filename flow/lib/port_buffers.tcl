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

# Knots that the timing-driven router leaves, such as a buffer's pin that the
# wires of a register file's pins wall in, are routed again from scratch
# without timing: a second pass on the wires, one on the knotted nets alone
# and one with their cells moved one site all left the same two nets open,
# where the same placement had routed clean in another session.
proc reroute_without_timing {file args} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "route: $nets nets routed again without timing"
  detailed_route -output_drc $file -no_timing {*}$args
}

# signal nets named in a detailed router's report
proc reported_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# the nets in a report lose their wires and are routed again among the others
proc reroute_reported_nets {file args} {
  set nets [reported_nets $file]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [llength $nets] nets of $file routed again"
  detailed_route -output_drc $file {*}$args
}

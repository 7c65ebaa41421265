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

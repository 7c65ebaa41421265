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

# Where markers remain, every signal net with a pin within the margin of one
# loses its wires too, so that the router can move the neighbours that wall a
# pin in. The clock nets keep theirs.
proc reroute_around_markers {file margin args} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend windows [list [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] \
      [expr {[dbu $x1] + $reach}] [expr {[dbu $y1] + $reach}]]
  }
  set nets [dict create]
  foreach net [reported_nets $file] {
    dict set nets [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        dict set nets [$net getName] $net
      }
      break
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [dict size $nets] nets within $margin um of [llength $windows] markers routed again"
  detailed_route -output_drc $file {*}$args
}

# The placement blockages in front of the register files' pin edges break the
# rows' n-wells if they stay empty: the segment between two of them had no tap
# (719 wells in the sign-off's check). Once the wires are in, fillers may take
# that room, so the blockages go before filler placement.
proc free_pin_room {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  puts "fill: $count placement blockages removed before filler placement"
}

# A pass that can leave the route far worse than it found it runs as a trial
# where the router offers one (the hook 'trial' defines route_trial_begin and
# route_trial_end), and is taken back, wires and report, if it ends with more
# than twice the violations it began with and 20 more: in one build a reroute
# around the last marker left 1,272. A smaller rise stands, since the next pass
# may clear it (8, then 10 after the reported nets' reroute, then 1 in one
# build). Without the hook the pass stands as it ends.
proc guarded_pass {file script} {
  set before [count_drc $file]
  set guarded [expr {[info commands route_trial_begin] ne ""}]
  if {$guarded} {
    file copy -force $file $file.before
    route_trial_begin
  }
  uplevel 1 $script
  set after [count_drc $file]
  if {$guarded} {
    if {$after > max(2 * $before, $before + 20)} {
      route_trial_end undo
      file rename -force $file.before $file
      puts "route: the pass left $after violations against $before before it, and was taken back"
      return $before
    }
    if {$after > $before} {
      puts "route: the pass left $after violations against $before before it, and stands"
    }
    route_trial_end keep
    file delete $file.before
  }
  return $after
}

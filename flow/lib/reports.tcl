# Latency of each clock at its registers' rising edges, earliest and latest, derates
# included, at each corner; then the timer's skew reports.
proc report_clock_trees {file corners} {
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %10s %10s %10s" clock corner min_ps max_ps spread_ps]
  set details {}
  foreach corner $corners {
    with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
    append details "corner $corner\n$text\n"
    set clock ""
    set edges ""
    foreach line [split $text \n] {
      if {[regexp {^Clock (\S+)} $line -> clock]} {
        set edges ""
      } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
        set edges $from$to
      } elseif {$edges eq "riserise" && [regexp {^\s+([-0-9.]+)\s+([-0-9.]+) latency} $line -> early late]} {
        puts $channel [format "%-10s %-6s %10.1f %10.1f %10.1f" $clock $corner $early $late \
          [expr {$late - $early}]]
      }
    }
    with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 1}
    append details "corner $corner, setup\n$text\n"
    with_output_to_variable text {report_clock_skew -hold -scenes $corner -digits 1}
    append details "corner $corner, hold\n$text\n"
  }
  puts $channel ""
  puts -nonewline $channel $details
  close $channel
}

# slack by clock, limits and area of a stage, each corner on its own
proc report_stage {results stage corners} {
  set reports $results/reports
  foreach corner $corners {
    report_clock_slack $reports/$stage.$corner.setup max $corner
    report_clock_slack $reports/$stage.$corner.hold min $corner
    report_checks -path_delay max -scenes $corner -group_path_count 5 \
      -fields {fanout capacitance slew} -digits 1 > $reports/$stage.$corner.setup_paths
    report_checks -path_delay min -scenes $corner -group_path_count 5 \
      -fields {fanout capacitance slew} -digits 1 > $reports/$stage.$corner.hold_paths
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators \
      > $reports/$stage.$corner.limits
  }
  report_clock_trees $reports/$stage.clocks $corners
  report_design_area > $reports/$stage.area
  foreach corner $corners {
    puts "$stage $corner setup:"
    puts [read_file $reports/$stage.$corner.setup]
    puts "$stage $corner hold:"
    puts [read_file $reports/$stage.$corner.hold]
  }
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# violations in a detailed router's report, one "violation type" line each
proc count_drc {file} {
  if {![file exists $file]} {
    error "no routing report $file"
  }
  set text [read_file $file]
  set count 0
  foreach line [split $text \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  if {$count == 0 && [string trim $text] ne ""} {
    error "routing report $file holds no violation this script can read"
  }
  return $count
}

source flow/lib/flow.tcl
set view_corners [flow_setting SHIFT_HOLD_CORNER FF]
source flow/lle_top/setup.tcl
source flow/lle_top/pads.tcl

# On the routed database the scan outputs are padded for hold and the edits
# written for the ECO. On the final one they are only checked, against no
# margin, for hold in shift (min) or for the bound of another mode (max).
set stage [flow_setting SHIFT_HOLD_STAGE route]
set pad [expr {$stage eq "route"}]
set delay [expr {$pad ? "min" : [flow_setting SHIFT_HOLD_DELAY min]}]
set margin [flow_setting SHIFT_HOLD_MARGIN [expr {$pad ? 10 : 0}]]
set edits_file [flow_setting SHIFT_HOLD_EDITS $results/shift_hold.tcl]
set pad_cell BUFx2$cell_suffix
set pads_max 12

read_db $results/$stage.odb
set ::clock_tree_built 1
set spef $results/$stage.spef
if {![file exists $spef]} {
  error "shift hold: no parasitics $spef"
}
read_spef $spef
read_sdc_checked $sdc_file
set edits {}

proc worst_input_slack {} {
  global delay
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay]
  if {[llength $paths] == 0} {
    flow_fault "shift hold: no $delay path from an input"
    return 0
  }
  return [get_property [lindex $paths 0] slack]
}

# Tester inputs, timed with the mode's own derates, before the outputs' change
# below, which would shorten their capture clocks as well. The flow's own mode
# times the engine inputs from the core clock only, so nothing else sees these
# ends. An end that misses is padded at its data pin, so that the input's other
# ends keep their timing.
if {$delay eq "min"} {
  set input_ends 0
  set input_padded 0
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set cells 0
    while {$pad && $slack < $margin && $cells < $pads_max} {
      pad_input_end $pin $pad_cell 1
      incr cells
      set slack [get_property [lindex [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay $delay] 0] slack]
    }
    if {$cells > 0} {
      lappend edits [list pad_input_end $pin $pad_cell $cells]
      incr input_padded
    }
    if {$slack < $margin} {
      flow_fault [format "shift hold: input end %s at %.1f ps, under the margin of %s ps" $pin $slack $margin]
    }
    incr input_ends
  }
  set input_worst [worst_input_slack]
  puts [format "shift hold at %s, %s: worst input end %.1f ps against %s ps, %d under the margin, %d padded" \
    $view_corners $delay $input_worst $margin $input_ends $input_padded]
}

# The sign-off times this hold from the reference register's early clock
# arrival, where the router's timer takes its late one, some 40 ps later at FF.
# Padded to that, the worst outputs took 9 buffers and missed the full mode's
# bound at SS. Here the late clock paths are derated as the early ones of
# constraints/derates.sdc, and the check then reads about 7 ps below the
# sign-off.
if {$delay eq "min"} {
  set_timing_derate -late -clock -cell_delay 0.95
  set_timing_derate -late -clock -net_delay 0.95
}

proc port_slack {port} {
  global delay
  set paths [find_timing_paths -to $port -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# every scan output, from the partitions' chains and the top's own
set ports [get_ports scan_out*]
if {[llength $ports] == 0} {
  flow_fault "shift hold: no scan outputs"
}
set report [open $results/reports/shift_hold.$stage.$view_corners.$delay w]
puts $report [format "%-14s %10s %6s %10s" port before_ps cells after_ps]
set padded 0
set worst ""
foreach port $ports {
  set name [get_name $port]
  set before [port_slack $port]
  if {$before eq ""} {
    flow_fault "shift hold: $name has no $delay path in $sdc_file"
    continue
  }
  set slack $before
  set cells 0
  while {$pad && $slack < $margin && $cells < $pads_max} {
    pad_output $name $pad_cell 1
    incr cells
    set slack [port_slack $port]
  }
  if {$cells > 0} {
    lappend edits [list pad_output $name $pad_cell $cells]
    incr padded
  }
  if {$slack < $margin} {
    flow_fault [format "shift hold: %s at %.1f ps, under the margin of %s ps" $name $slack $margin]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  puts $report [format "%-14s %10.1f %6d %10.1f" $name $before $cells $slack]
}
close $report
if {$worst ne ""} {
  puts [format "shift hold at %s, %s: worst %.1f ps against %s ps over %d scan outputs, %d padded" \
    $view_corners $delay $worst $margin [llength $ports] $padded]
}

# one edit a line; an empty file asks the ECO for none
if {$pad} {
  set channel [open $edits_file w]
  foreach edit $edits {
    puts $channel $edit
  }
  close $channel
}
end_checks "shift hold $stage $view_corners $delay"

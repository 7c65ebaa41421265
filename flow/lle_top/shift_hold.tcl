source flow/lib/flow.tcl
set view_corners [flow_setting SHIFT_HOLD_CORNER FF]
source flow/lle_top/setup.tcl
source flow/lle_top/pads.tcl

# On the routed database the scan and engine outputs are padded for hold and
# the edits written for the ECO. On the final one they are only checked, against
# no margin, for hold in shift (min) or for the bound of another mode (max).
set stage [flow_setting SHIFT_HOLD_STAGE route]
set pad [expr {$stage eq "route"}]
set delay [expr {$pad ? "min" : [flow_setting SHIFT_HOLD_DELAY min]}]
set margin [flow_setting SHIFT_HOLD_MARGIN [expr {$pad ? 10 : 0}]]
# The whole block's reading of each output (flow/lle_top/shift_flat.tcl), which
# the pads must also bring to its margin.
set flat_file [flow_setting SHIFT_HOLD_FLAT ""]
set flat_margin [flow_setting SHIFT_HOLD_FLAT_MARGIN 10]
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

# The whole block's reading of the outputs and of the scan inputs that end in a
# partition (flow/lle_top/shift_flat.tcl).
set flat_slack [dict create]
set flat_inputs [dict create]
if {$pad} {
  if {$flat_file eq "" || ![file readable $flat_file]} {
    flow_fault "shift hold: no flat reading of the outputs ($flat_file)"
  } else {
    set channel [open $flat_file]
    foreach line [split [string trim [read $channel]] \n] {
      if {[llength $line] != 3 || [lindex $line 0] ni {in out} || ![string is double -strict [lindex $line 2]]} {
        flow_fault "shift hold: line of $flat_file not understood: $line"
        continue
      }
      lassign $line kind name slack
      if {$kind eq "out"} {
        dict set flat_slack $name $slack
      } else {
        dict set flat_inputs $name $slack
      }
    }
    close $channel
  }
}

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

# Scan inputs that end in a partition. The views hold scan_en at 0, so this level
# does not time them in shift, and the flat reading is their only one. One that
# it puts under its margin is padded ahead of its partition pin until the pin's
# earliest arrival has moved by the difference.
proc earliest_arrival {pin} {
  set pin [get_pins $pin]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
if {$pad} {
  set partition_padded 0
  dict for {name flat} $flat_inputs {
    if {$flat >= $flat_margin} {
      continue
    }
    set pins [partition_inputs_of_port $name]
    if {[llength $pins] != 1} {
      flow_fault "shift hold: $name reaches [llength $pins] partition pins through buffers, not one"
      continue
    }
    set pin [lindex $pins 0]
    set need [expr {$flat_margin - $flat}]
    set start [earliest_arrival $pin]
    set moved 0
    set cells 0
    while {$moved < $need && $cells < $pads_max} {
      pad_partition_input $pin $pad_cell 1
      incr cells
      set moved [expr {[earliest_arrival $pin] - $start}]
    }
    lappend edits [list pad_partition_input $pin $pad_cell $cells]
    incr partition_padded
    if {$moved < $need} {
      flow_fault [format "shift hold: %s moved %.1f ps, under the %.1f ps that its flat reading needs" $pin $moved $need]
    }
    puts [format "shift hold: %s flat %.1f ps, %d cells ahead of %s, %.1f ps later" $name $flat $cells $pin $moved]
  }
  puts [format "shift hold at %s: %d scan inputs into the partitions read flat, %d padded" \
    $view_corners [dict size $flat_inputs] $partition_padded]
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

# every scan output, from the partitions' chains and the top's own, and every
# engine output
set scan_ports [get_ports scan_out*]
if {[llength $scan_ports] == 0} {
  flow_fault "shift hold: no scan outputs"
}
set engine_ports [get_ports {eng*_req_valid eng*_req_data* eng*_req_port* eng*_rsp_ready eng*_rst_n}]
if {[llength $engine_ports] == 0} {
  flow_fault "shift hold: no engine outputs"
}
set report [open $results/reports/shift_hold.$stage.$view_corners.$delay w]
puts $report [format "%-20s %10s %10s %10s %6s %10s" port before_ps flat_ps target_ps cells after_ps]
set padded 0
set flat_padded 0
set worst ""
foreach port [concat $scan_ports $engine_ports] {
  set name [get_name $port]
  set before [port_slack $port]
  if {$before eq ""} {
    flow_fault "shift hold: $name has no $delay path in $sdc_file"
    continue
  }
  set target $margin
  set flat -
  if {$pad} {
    if {![dict exists $flat_slack $name]} {
      flow_fault "shift hold: $name has no flat reading"
      continue
    }
    set flat [dict get $flat_slack $name]
    if {$flat < $flat_margin && $before + $flat_margin - $flat > $target} {
      set target [expr {$before + $flat_margin - $flat}]
      incr flat_padded
    }
  }
  set slack $before
  set cells 0
  while {$pad && $slack < $target && $cells < $pads_max} {
    pad_output $name $pad_cell 1
    incr cells
    set slack [port_slack $port]
  }
  if {$cells > 0} {
    lappend edits [list pad_output $name $pad_cell $cells]
    incr padded
  }
  if {$slack < $target} {
    flow_fault [format "shift hold: %s at %.1f ps, under its target of %.1f ps" $name $slack $target]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  puts $report [format "%-20s %10.1f %10s %10.1f %6d %10.1f" $name $before $flat $target $cells $slack]
}
close $report
if {$worst ne ""} {
  puts [format "shift hold at %s, %s: worst %.1f ps against %s ps over %d scan and %d engine outputs, %d under the flat margin of %s ps, %d padded" \
    $view_corners $delay $worst $margin [llength $scan_ports] [llength $engine_ports] $flat_padded $flat_margin $padded]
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

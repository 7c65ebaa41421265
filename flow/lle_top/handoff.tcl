source flow/lib/flow.tcl
set view_corner [flow_setting CORNER ""]
set handoff_mode [flow_setting MODE ""]
set view_corners [expr {$view_corner ne "" ? $view_corner : "SS"}]
source flow/lle_top/setup.tcl

set handoff [flow_setting HANDOFF_DIR $results/handoff]
file mkdir $handoff
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1

if {$view_corner ne ""} {
  # Views of one corner in a session of its own, from the full mode without the
  # driving cells, which the view would count into every arc.
  set corner_names {SS slow TT typical FF fast}
  set name [dict get $corner_names $view_corner]
  set channel [open constraints/lle_top.full.sdc]
  set text [read $channel]
  close $channel
  set view_text [regsub -all -line {^source constraints/drivers\.sdc$} $text ""]
  if {$view_text eq $text} {
    error "handoff: constraints/lle_top.full.sdc no longer sources constraints/drivers.sdc"
  }
  set view_sdc $handoff/view.sdc
  set channel [open $view_sdc w]
  puts -nonewline $channel $view_text
  close $channel
  read_sdc_checked $view_sdc
  end_checks "hand-off views $view_corner"
  write_timing_model -library_name lle_top_$name -cell_name lle_top $handoff/lle_top.$name.lib
  file copy -force $results/final.spef $handoff/lle_top.$name.spef
  if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/lle_top.lef
  }
} else {
  # the mode's constraints as the timer resolves them on the final layout
  read_sdc_checked constraints/lle_top.$handoff_mode.sdc
  check_constrained $results/reports/final.$handoff_mode.unconstrained
  end_checks "hand-off $handoff_mode"
  write_sdc $handoff/lle_top.$handoff_mode.sdc
}

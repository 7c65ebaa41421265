source flow/lib/flow.tcl
set mode [flow_setting MODE full]
set stage [flow_setting STAGE placed]
set view_corners [flow_setting CORNERS SS]
source flow/lle_top/setup.tcl

read_db $results/$stage.odb
source $platform_dir/setRC.tcl

# Placement: slow corner, estimated wires, ideal clocks. After it: the built tree, and
# the extracted wires of a routed stage.
if {$stage eq "placed"} {
  read_sdc_checked $sdc_file
  estimate_parasitics -placement
  report_clock_slack $results/reports/placed.$mode.clock_slack
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $results/reports/placed.$mode.setup
  report_checks -path_delay max -format end -group_path_count 50 > $results/reports/placed.$mode.ends
  check_constrained $results/reports/placed.$mode.unconstrained
  flow_hook report
} else {
  set ::clock_tree_built 1
  if {[file exists $results/$stage.spef]} {
    foreach corner $view_corners {
      read_spef -corner $corner $results/$stage.spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  read_sdc_checked $sdc_file
  report_stage $results $stage.$mode $view_corners
  check_constrained $results/reports/$stage.$mode.unconstrained
}
end_checks "report $stage $mode"

source flow/lle_top/setup.tcl

set mode [flow_setting MODE full]
read_db $results/placed.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl

# slow corner, placement parasitics, ideal clocks
estimate_parasitics -placement
report_clock_slack $results/reports/placed.$mode.clock_slack
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $results/reports/placed.$mode.setup
report_checks -path_delay max -format end -group_path_count 50 > $results/reports/placed.$mode.ends
check_constrained $results/reports/placed.$mode.unconstrained
flow_hook report
end_checks "report $mode"

set view_corners {SS FF}
source flow/lle_port/setup.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# M7 and up belong to the top, which crosses the M6 supply pins with its M7 straps
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set route_options {}
flow_hook route

# Global route, judged before any detailed routing. It stops with an error on overflow
# that its extra rounds leave.
global_route -congestion_report_file $results/reports/route.congestion -verbose
estimate_parasitics -global_routing
report_stage $results global_route $view_corners

# repair on the global routes, the routes following each change
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement
estimate_parasitics -global_routing
report_stage $results routed_global $view_corners
save_stage $results route_global

# Detailed routing starts only from a route without overflow and with setup and hold
# nearly met. A miss of up to 1% of the period is left to the ECO stage.
set least_slack -9
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $least_slack || $hold_slack < $least_slack} {
  flow_fault [format "timing at global route too far off for detailed routing: setup %.1f, hold %.1f ps" \
    $setup_slack $hold_slack]
}
set antennas [check_antennas -report_file $results/reports/route_global.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations at global route"
}
end_checks "global route"

# M1 only to reach the pins: the router's M1 patches beside a pin widen the metal over the
# cell's V0 cut, which the kit's rule V0.M1.AUX.3 forbids
detailed_route -output_drc $results/reports/route.drc -bottom_routing_layer M2 \
  -top_routing_layer M6 {*}$route_options
set antennas [check_antennas -report_file $results/reports/route.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations after detailed routing"
}
set drc_count [count_drc $results/reports/route.drc]
if {$drc_count > 0} {
  flow_fault "$drc_count routing violations, see $results/reports/route.drc"
}

# plain fillers only: decap cells placed after routing can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement
check_scan_enable_tree scan_en $scan_enable_fanout
check_port_buffers
flow_hook route_checks
check_supplies
end_checks route
save_stage $results route

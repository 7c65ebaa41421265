set view_corners {SS FF}
source flow/lle_top/setup.tcl
source flow/lle_top/clock.tcl
source flow/lle_top/wires.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Signals and clock trunks stay on M7 and below, since M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set route_options {}
flow_hook route

# global route, judged before any detailed routing
global_route -congestion_report_file $results/reports/route.congestion -verbose
estimate_parasitics -global_routing
report_stage $results global_route $view_corners

# repair on the global routes, the routes following each change, hold first to
# zero and then to the margin as after the tree
set hold_margin 10
set setup_margin 10
global_route -start_incremental
repair_design
set transmit_insertion [partition_insertion [lindex [macro_libs SS] end] tx_clk_full]
ease_transmit_lanes $transmit_insertion
repair_timing -setup -setup_margin $setup_margin
ease_transmit_lanes 0
repair_timing -hold -hold_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement
estimate_parasitics -global_routing
report_stage $results routed_global $view_corners
save_stage $results route_global

set antennas [check_antennas -report_file $results/reports/route_global.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations at global route"
}
end_checks "global route"

detailed_route -output_drc $results/reports/route.drc -bottom_routing_layer M1 \
  -top_routing_layer M7 {*}$route_options
set antennas [check_antennas -report_file $results/reports/route.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations after detailed routing"
}
set drc_count [count_drc $results/reports/route.drc]
if {$drc_count > 0} {
  reroute_without_timing $results/reports/route.drc -bottom_routing_layer M1 -top_routing_layer M7 \
    {*}$route_options
  set drc_count [count_drc $results/reports/route.drc]
}
# Last, the nets that are still in the report lose their wires and are routed
# again among the others: once the reroute left one short over a register
# file, which a further pass on the wires kept.
if {$drc_count > 0} {
  reroute_reported_nets $results/reports/route.drc -bottom_routing_layer M1 -top_routing_layer M7 \
    {*}$route_options
  set drc_count [count_drc $results/reports/route.drc]
}
if {$drc_count > 0} {
  flow_fault "$drc_count routing violations, see $results/reports/route.drc"
}

# plain fillers only: decap cells placed after routing can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement
check_scan_enable
check_port_buffers
flow_hook route_checks
check_supplies
end_checks route
save_stage $results route

# Extraction drops the router's patches from the database, so it comes after the
# database is written, and the ECO reads this SPEF instead of extracting again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/route.spef
foreach corner $view_corners {
  read_spef -corner $corner $results/route.spef
}
report_stage $results route $view_corners

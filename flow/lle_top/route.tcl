set view_corners {SS FF}
source flow/lle_top/setup.tcl
source flow/lle_top/clock.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Signals and clock trunks stay on M7 and below, since M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route, judged before any detailed routing
global_route -congestion_report_file $results/reports/route.congestion -verbose
estimate_parasitics -global_routing
report_stage $results global_route $view_corners

# Repair on the global routes, the routes following each change. Hold is only
# mended where it misses: the tree's stage kept a margin, and keeping it again
# on the global routes took some 17,000 more hold buffers, and the detailed
# route then left knots by the register files.
set setup_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0
set_placement_padding -global -left 1 -right 1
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

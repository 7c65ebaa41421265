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

# No design repair on the global routes: the routes' lengths made it buffer some
# 9,400 nets as long wires, in chains of small buffers on the partitions' request
# buses, which took setup from -14 ps to -289 ps (-493 ps on an earlier build),
# and the timing repair after it was taken back once it cost hold. Without it,
# the global routes showed no slew, capacitance or fanout violation, timing
# repair started near zero, and the final database closed with +13.8 ps at SS.
# The padding keeps room for the repairs' cells.
set_placement_padding -global -left 1 -right 1

# Timing repair starts from fresh routes. The incremental routes around the new
# buffers detour the clock trunks (one from 42 guides to 241), which read up to
# 200 ps of false skew into the clock gates' branches, and hold repair then put
# in some 17,000 buffers that the extracted wires did not need. Hold is only
# mended where it misses, since the tree's stage kept a margin.
set setup_margin 10
global_route -congestion_report_file $results/reports/route_repaired.congestion
estimate_parasitics -global_routing
report_clock_trees $results/reports/route_repaired.clocks $view_corners
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

# fresh routes again for the detailed router
global_route -congestion_report_file $results/reports/route_final.congestion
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

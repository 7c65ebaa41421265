set view_corners {SS FF}
source flow/lle_port/setup.tcl
source flow/lib/eco.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set route_options {}
flow_hook route

# timing on extracted wires, the kit's one rule set serving every corner
set rules $platform_dir/rcx_patterns.rules
proc read_extracted {spef} {
  global rules view_corners
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $view_corners {
    read_spef -corner $corner $spef
  }
}
read_extracted $results/eco.before.spef
report_stage $results eco.before $view_corners

# repair by small edits, unchanged cells held in place
set cells [cell_states]
set nets [net_states]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set changed [changed_cells $cells]
lock_cells_except $changed
detailed_placement
unlock_cells $cells
set changed [changed_cells $cells]
set touched [touched_nets $nets $changed]
puts "eco: [llength $changed] cells new, resized or moved, [llength $touched] nets rerouted"
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $results/reports/eco.drc -bottom_routing_layer M2 \
  -top_routing_layer M6 {*}$route_options
filler_placement $filler_cells
global_connect

set antennas [check_antennas -report_file $results/reports/eco.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations after the ECO"
}
set drc_count [count_drc $results/reports/eco.drc]
if {$drc_count > 0} {
  flow_fault "$drc_count routing violations, see $results/reports/eco.drc"
}
check_placement
check_scan_enable_tree scan_en $scan_enable_fanout
check_port_buffers
flow_hook route_checks
check_supplies
end_checks eco

save_stage $results final
write_verilog -remove_cells [get_lib_cells FILLER*] $results/final.v

read_extracted $results/final.spef
report_stage $results final $view_corners

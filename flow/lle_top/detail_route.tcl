set view_corners {SS FF}
source flow/lle_top/setup.tcl
source flow/lle_top/clock.tcl
source flow/lle_top/wires.tcl

# Detailed routing runs in a session of its own, from the global route's
# database. In the session of the repairs the router left six knots over the
# register files in three builds running, where a session of its own once
# routed the same database clean.
read_db $results/route_global.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options {}
flow_hook route
flow_hook top_route
flow_hook trial
# Violations that a build may leave and still go on to the later stages, so that
# a sign-off can judge a route that is not yet clean. Every flow run keeps 0.
set drc_allowed [flow_setting ROUTE_DRC_ALLOWED 0]

# M1 only to reach the pins, as in the partition: the router's M1 patches beside a
# pin widen the metal over the cell's V0 cut, which the kit's rule V0.M1.AUX.3
# forbids (one marker in the top's sign-off on build final)
detailed_route -output_drc $results/reports/route.drc -bottom_routing_layer M2 \
  -top_routing_layer M7 {*}$route_options
set antennas [check_antennas -report_file $results/reports/route.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations after detailed routing"
}
set drc_count [count_drc $results/reports/route.drc]
# a further call goes on from the wires there are
if {$drc_count > 0} {
  detailed_route -output_drc $results/reports/route.drc -bottom_routing_layer M2 \
    -top_routing_layer M7 {*}$route_options
  set drc_count [count_drc $results/reports/route.drc]
}
# Last, the nets that are still in the report lose their wires and are routed
# again among the others. A reroute of every net without timing closed the
# route once, but left setup 0.49 ns short, and the ECO's route after it broke
# M1 spacing at 3,663 places.
if {$drc_count > 0} {
  set drc_count [guarded_pass $results/reports/route.drc {
    reroute_reported_nets $results/reports/route.drc -bottom_routing_layer M2 -top_routing_layer M7 \
      {*}$route_options
  }]
}
# Pins walled in by their neighbours (18 opens on M1 between the replay and
# queue macros in one build, 9 after one pass) need the neighbours' wires taken
# up as well. A second pass left 3,359 on M1 where the first had cleared them.
if {$drc_count > 0} {
  set drc_count [guarded_pass $results/reports/route.drc {
    reroute_around_markers $results/reports/route.drc 3.0 -bottom_routing_layer M2 -top_routing_layer M7 \
      {*}$route_options
  }]
}
if {$drc_count > $drc_allowed} {
  flow_fault "$drc_count routing violations, see $results/reports/route.drc"
} elseif {$drc_count > 0} {
  puts "route: $drc_count routing violations left, within ROUTE_DRC_ALLOWED, see $results/reports/route.drc"
}

# plain fillers only: decap cells placed after routing can break spacing to the wires
free_pin_room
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

set view_corners {SS FF}
source flow/lle_top/setup.tcl
source flow/lle_top/clock.tcl
source flow/lle_top/wires.tcl
source flow/lib/eco.tcl
source flow/lle_top/pads.tcl

read_db $results/route.odb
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

# Timing on the routed stage's extracted wires, or on the sign-off's own, one
# SPEF a corner in ECO_PARASITICS. Extraction here would drop the router's
# patches from the database that the ECO edits.
set parasitics [flow_setting ECO_PARASITICS ""]
foreach corner $view_corners {
  set spef [expr {$parasitics eq "" ? "$results/route.spef" : "$parasitics/$corner.spef"}]
  if {![file exists $spef]} {
    error "eco: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
report_stage $results eco.before $view_corners

# Repair by small edits, unchanged cells held in place, where setup or hold
# falls below its margin on the extracted wires or an ECO_TCL file makes its
# own edits.
set drc_allowed [flow_setting ROUTE_DRC_ALLOWED 0]
# ECO_TCL lists files of own edits; an empty one asks for none
set eco_files [lmap file [flow_setting ECO_TCL ""] {
  if {[file size $file] == 0} {
    continue
  }
  set file
}]
# Setup is repaired to a small margin, since the sign-off's own extraction read
# the engine ready inputs 2 ps worse than the flow's.
# Hold is mended to 3 ps wherever it lies below: the sign-off's extraction read
# an ingress scan hop 1.4 ps shorter than the flow's (-1.3 ps where the flow
# saw +0.1 ps), and a hop mended to zero read a fraction of a picosecond short
# once the edited routes were extracted again.
set setup_margin 5
set hold_margin 3
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $setup_slack $hold_slack]
# ECO_REPAIR=0 keeps the routed database as it is, for a sign-off of the route
# stage's result where the ECO's own route does not close.
set repair [flow_setting ECO_REPAIR 1]
if {!$repair} {
  puts "eco: repair turned off by ECO_REPAIR"
}
if {[llength $eco_files] > 0 || ($repair && ($setup_slack < $setup_margin || $hold_slack < $hold_margin))} {
  set cells [cell_states]
  set nets [net_states]
  remove_fillers
  global_route -start_incremental
  foreach file $eco_files {
    puts "eco: edits from $file"
    source $file
  }
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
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
    -top_routing_layer M7 {*}$route_options
  set drc_count [count_drc $results/reports/eco.drc]
  # a further call goes on from the wires there are
  if {$drc_count > 0} {
    detailed_route -output_drc $results/reports/eco.drc -bottom_routing_layer M2 \
      -top_routing_layer M7 {*}$route_options
    set drc_count [count_drc $results/reports/eco.drc]
  }
  # Last, the nets that are still in the report lose their wires and are routed
  # again among the others. A reroute of every net without timing closed the
  # route once, but left setup 0.49 ns short, and the ECO's route after it broke
  # M1 spacing at 3,663 places.
  if {$drc_count > 0} {
    set drc_count [guarded_pass $results/reports/eco.drc {
      reroute_reported_nets $results/reports/eco.drc -bottom_routing_layer M2 -top_routing_layer M7 \
        {*}$route_options
    }]
  }
  # pins walled in by their neighbours, as in the route stage
  if {$drc_count > 0} {
    set drc_count [guarded_pass $results/reports/eco.drc {
      reroute_around_markers $results/reports/eco.drc 3.0 -bottom_routing_layer M2 -top_routing_layer M7 \
        {*}$route_options
    }]
  }
  if {$drc_count > $drc_allowed} {
    flow_fault "$drc_count routing violations, see $results/reports/eco.drc"
  } elseif {$drc_count > 0} {
    puts "eco: $drc_count routing violations left, within ROUTE_DRC_ALLOWED, see $results/reports/eco.drc"
  }
  free_pin_room
  filler_placement $filler_cells
  global_connect
} else {
  puts "eco: nothing to mend, the routed database stands as the route stage checked it"
}

set antennas [check_antennas -report_file $results/reports/eco.antenna]
if {$antennas > 0} {
  flow_fault "$antennas antenna violations after the ECO"
}
check_placement
check_scan_enable
check_port_buffers
flow_hook route_checks
check_supplies
end_checks eco

save_stage $results final
write_verilog -remove_cells [get_lib_cells FILLER*] $results/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $view_corners {
  read_spef -corner $corner $results/final.spef
}
report_stage $results final $view_corners
report_clock_tree $results/reports/final

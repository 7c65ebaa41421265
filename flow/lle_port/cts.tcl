set view_corners {SS FF}
source flow/lle_port/setup.tcl

read_db $results/placed.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6

# Clock wires are estimated as M5, where the router puts the trunks. The platform's
# average clock layer (51 ohm/um against 19 on M5) makes every tree look a third slower.
set_wire_rc -clock -layer M5

# trees: core clock from its port, each port clock from its multiplexer's output
set clock_roots [list \
  [get_ports core_clk] \
  [get_pins u_rx_clkmux.u_scan_mux/Y] \
  [get_pins u_tx_clkmux.u_scan_mux/Y]]
set clock_nets [lmap root $clock_roots {get_name [get_nets -of_objects $root]}]

# Clock buffers of the fastest flavor in use: LVT took 45 ps off the receive tree's
# insertion against RVT, for about 340 buffers.
set clock_buffers [lmap size {4f 6f 8 12f 16f} {string cat BUFx$size $clock_suffix}]
set cts_options {}
flow_hook cts

clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers \
  -root_buf BUFx16f$clock_suffix {*}$cts_options

# port budgets and latencies follow the tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_checked $sdc_file
report_clock_trees $results/reports/cts_tree.clocks $view_corners

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
check_scan_enable_tree scan_en $scan_enable_fanout
check_port_buffers
check_supplies
end_checks cts
save_stage $results cts

estimate_parasitics -placement
report_stage $results cts $view_corners

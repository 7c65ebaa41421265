source flow/lle_top/setup.tcl

read_db $results/global.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7
flow_hook place

# A buffer on every port that switches, those of the PHY pins in the strip under
# the partitions. buffer_ports leaves out the clock inputs, so these get theirs
# by hand: the PHY clocks' match the lane buffers, and the core clock's drives
# the scan multiplexer ahead of the tree.
buffer_ports -inputs -outputs
foreach port [get_ports {p*_rx_clk_full p*_rx_clk_half p*_tx_clk_full p*_tx_clk_half core_clk scan_clk}] {
  set name [get_name $port]
  insert_buffer -net $name -buffer_cell BUFx4f$clock_suffix -buffer_name ${name}_port_buf \
    -net_name ${name}_port
}
hold_port_buffers

# The engine interfaces and the result route cross the band, so setup is
# repaired here already, before the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
# A free site beside every cell: at 35% of the core the band's logic still
# packed tightly enough that the router left one to six pins walled in.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
check_port_buffers
end_checks place
save_stage $results placed

# timing with placement parasitics at the slow corner
estimate_parasitics -placement
report_clock_slack $results/reports/placed.clock_slack
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $results/reports/placed.setup
report_checks -path_delay max -format end -group_path_count 200 > $results/reports/placed.ends
report_design_area > $results/reports/placed.area
flow_hook place_reports

source flow/lle_port/setup.tcl

read_db $results/global.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6
flow_hook place

# A buffer on every port that switches. buffer_ports leaves out the clock inputs, so the
# PHY clocks and the scan clock get theirs by hand; the core clock's tree starts at its port.
buffer_ports -inputs -outputs
foreach port {rx_clk_full rx_clk_half tx_clk_full tx_clk_half scan_clk} {
  insert_buffer -net $port -buffer_cell BUFx4f$clock_suffix -buffer_name ${port}_port_buf \
    -net_name ${port}_port
}
hold_port_buffers

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement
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

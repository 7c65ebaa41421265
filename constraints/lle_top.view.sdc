set core_period 888.889
set port_period 888.889

# clocks
# The full mode's clocks, each port clock on both PHY clock inputs, as the partitions' views
# expect. No drivers, loads, budgets, derates or uncertainty: the chip adds its own.
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name p${port}_rx_clk -period $port_period [get_ports "p${port}_rx_clk_full p${port}_rx_clk_half"]
  create_clock -name p${port}_tx_clk -period $port_period [get_ports "p${port}_tx_clk_full p${port}_tx_clk_half"]
}
# once the tree is built, the view carries its latency
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis
# functional clocks through the scan multiplexers, no scan shift
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Both rate legs stay open in the partitions' views, so the view serves every mode.

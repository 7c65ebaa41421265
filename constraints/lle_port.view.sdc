set core_period 888.889
set port_period 888.889

# clocks
# One clock per direction on both PHY inputs, so that the view has the same arcs at either pin
# and serves every mode at the top. No drivers, derates or uncertainty: the top adds its own.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $port_period [get_ports {rx_clk_full rx_clk_half}]
create_clock -name tx_clk -period $port_period [get_ports {tx_clk_full tx_clk_half}]
# once the tree is built, the view carries its latency
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis
# functional clocks through the scan multiplexers, no scan shift
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Both rate legs stay open here. Each register then sees the earlier and the later of the two
# legs' latencies, so every arc covers whichever leg the top's mode selects.
# The transmit half leg's enable into the packer is a half cycle that exists only at half rate:
# at full rate the leg is closed and the enable constant. With both legs open at one period it
# would give the transmit clock pins a minimum period of twice its delay, which the top's full
# mode would hold against the full-rate clock. The partition's own half mode times it, and the
# switch to full rate leaves at least 1.5 full-rate periods before the first edge (asserted in
# the multiplexer's simulation).
set_false_path -from [get_pins u_tx_clkmux.u_half_stage2/CLK]

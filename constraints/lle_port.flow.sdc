set core_period 888.889
set port_period 888.889
set scan_period 5000

# clocks
# The full mode's clocks, with the scan clock beside them so that synthesis, placement and repair
# see shift and capture too. Sign-off times each mode from its own file.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $port_period [get_ports {rx_clk_full rx_clk_half}]
create_clock -name tx_clk -period $port_period [get_ports {tx_clk_full tx_clk_half}]
# In test the scan clock input carries the tester's clock to the PHY domains, and the core clock
# input the same clock from the top's scan multiplexer. Each is a clock of its own, so that the
# core-side ports count from the core registers' mean arrival, as the top's registers capture them.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name scan_core_clk -add -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks {scan_clk scan_core_clk}]
set_clock_uncertainty -hold 8 [all_clocks]
# scan_mode selects the scan clock or the functional clocks at every clock multiplexer
set_clock_groups -physically_exclusive -group {scan_clk scan_core_clk} -group {core_clk rx_clk tx_clk}
# once the tree is built, the flow times it as built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis
# Full rate on both directions: the half legs are closed. Constants do not pass the enable
# synchronizers, so the closed leg's enable is held at the synchronizer output. The transmit
# half leg is closed at its gate instead, so that the enable's path into the packer, which
# compares it with its own copy, stays timed here.
set_case_analysis 0 [get_pins {u_rx_clkmux.u_half_stage2/QN u_tx_clkmux.u_half_icg/ENA}]

source constraints/drivers.sdc
source constraints/lle_port.func.sdc

# scan_mode is static in every mode
set_max_delay -ignore_clock_latency -from [get_ports scan_mode] $core_period
set_false_path -hold -from [get_ports scan_mode]

# scan ports, timed as core-side pins as in the functional modes
set_input_delay {*}$core_outside -max $boundary_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $boundary_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# tester ports
# In shift every port is launched or captured on the scan clock, so repair also sees the
# shift mode's budgets, which the functional clocks' delays above do not cover.
set scan_delay [expr {0.50 * $scan_period}]
set tester [at_mean_arrival scan_clk]
set core_tester [at_mean_arrival scan_core_clk]
set scan_inputs [get_ports {scan_in* scan_en rx_half_rate tx_half_rate rx_lane*}]
set_input_delay {*}$tester -max $scan_delay -add_delay $scan_inputs
set_input_delay {*}$tester -min 0 -add_delay $scan_inputs
set core_inputs [get_ports {req_credit req_taken* rsp_valid rsp_data* rsp_seq* rsp_kind* cfg_rx* cfg_tx*}]
set_input_delay {*}$core_tester -max $scan_delay -add_delay $core_inputs
set_input_delay {*}$core_tester -min 0 -add_delay $core_inputs
set_output_delay {*}$tester -max $scan_delay -add_delay [get_ports scan_out*]
set_output_delay {*}$tester -min 0 -add_delay [get_ports scan_out*]
set core_outputs [get_ports {req_valid req_data* rsp_freed* rsp_tx_ready}]
set_output_delay {*}$core_tester -max $scan_delay -add_delay $core_outputs
set_output_delay {*}$core_tester -min 0 -add_delay $core_outputs
# the transmit lanes count from the scan clock's edge at the pins, as in the shift mode's file
set_output_delay -clock scan_clk -max $scan_delay -add_delay $tx_lanes
set_output_delay -clock scan_clk -min 0 -add_delay $tx_lanes
# The transmit half leg's enable, launched at the half-rate clock's falling edge, reaches the
# packer's rate copy and its beat choice. At half rate that is half a half-rate period, as long
# as one full-rate period, to an edge whose tree starts behind the leg's gate and so arrives
# later than the launch. After a switch to full rate the first full-rate edge comes at least
# one and a half full-rate periods after the enable falls, behind the full leg's two
# falling-edge stages. The flow's full-rate clock would give the path half its period.
set_max_delay -ignore_clock_latency -from [get_pins u_tx_clkmux.u_half_stage2/CLK] $port_period

source constraints/derates.sdc

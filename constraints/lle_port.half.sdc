set core_period 888.889
set port_period 1777.778

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# The port clock is also created on the full-rate input, because the closed leg's synchronizers
# run on it. Its case analysis below keeps it out of the leg multiplexer.
create_clock -name rx_clk -period $port_period [get_ports {rx_clk_half rx_clk_full}]
create_clock -name tx_clk -period $port_period [get_ports {tx_clk_half tx_clk_full}]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk tx_clk}]

# case analysis
# functional clocks through the scan multiplexers
set_case_analysis 0 [get_ports scan_mode]
# no scan shift
set_case_analysis 0 [get_ports scan_en]
# Half rate on both directions: the full legs are closed. Constants do not pass the enable
# synchronizers, so the closed leg's enable is held at the synchronizer output.
set_case_analysis 0 [get_pins {u_rx_clkmux.u_full_stage2/QN u_tx_clkmux.u_full_stage2/QN}]
# The transmit half leg's enable also reaches the packer, which compares it with its own copy:
# a half cycle from the leg's falling-edge stage, timed here. After a switch to full rate the
# first full-rate edge comes at least one and a half full-rate periods after the enable falls.

source constraints/drivers.sdc
source constraints/lle_port.func.sdc

# scan ports
# Scan data is ignored while scan_en is low. The scan ports are timed as core-side pins, and the
# crossings above bound the chains that start or end in a port clock's domain.
set_input_delay {*}$core_outside -max $boundary_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $boundary_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

source constraints/derates.sdc

set core_period 888.889
set port_period 888.889

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# Each port clock is created on both PHY clock inputs. The partition's view carries the same
# arcs at either pin, and its own constraints keep the closed leg out of its clock multiplexer.
foreach port {0 1 2 3} {
  create_clock -name p${port}_rx_clk -period $port_period [get_ports "p${port}_rx_clk_full p${port}_rx_clk_half"]
  create_clock -name p${port}_tx_clk -period $port_period [get_ports "p${port}_tx_clk_full p${port}_tx_clk_half"]
}
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks {p*_rx_clk p*_tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# case analysis
# functional clocks through the scan multiplexers
set_case_analysis 0 [get_ports scan_mode]
# no scan shift
set_case_analysis 0 [get_ports scan_en]

source constraints/drivers.sdc
source constraints/lle_top.func.sdc

# scan ports
# Scan data is ignored while scan_en is low, and the chains end on functional registers whose
# value at scan_out is unused outside test, so the scan ports are bounded as asynchronous pins.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $core_period
set_false_path -hold -from [get_ports scan_in*]
# The partitions' views check their scan inputs against the core clock, and the timer counts
# those ends as unconstrained without an arrival; the bound above still sets the limit.
set_input_delay 0 -clock core_clk [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $core_period
set_false_path -hold -to [get_ports scan_out*]

source constraints/lle_top.derates.sdc

set core_period 888.889
set port_period 888.889
set scan_period 5000

# clocks
# The full mode's clocks, with the scan clock beside them so that synthesis, placement and repair
# see shift and capture too. Sign-off times each mode from its own file.
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name p${port}_rx_clk -period $port_period [get_ports "p${port}_rx_clk_full p${port}_rx_clk_half"]
  create_clock -name p${port}_tx_clk -period $port_period [get_ports "p${port}_tx_clk_full p${port}_tx_clk_half"]
}
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $port_period}] [get_clocks {p*_rx_clk p*_tx_clk}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]
# scan_mode selects the scan clock or the functional clocks at every clock multiplexer
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk p*_rx_clk p*_tx_clk}

source constraints/drivers.sdc
source constraints/lle_top.func.sdc

# scan_mode is static in every mode
# The bound ends at data pins: through the core clock's scan multiplexer scan_mode also reaches
# the macros' clock pins, where the timer takes it for a data path and repair chased a 26 ns miss.
set_max_delay -ignore_clock_latency -from [get_ports scan_mode] -to [all_registers -data_pins] $core_period
set_false_path -hold -from [get_ports scan_mode]

# scan ports
set tester_delay [expr {0.40 * $scan_period}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max $tester_delay [get_ports {scan_in* scan_en}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$tester -max $tester_delay [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# scan enable to the partitions
# The partitions' views hold scan_en at 0, so nothing else at this level times the net
# behind scan_en_partitions. Each partition counts on 10% of the scan period for this
# level's route from the pin, which starts at the root buffer beside it once placement has
# put that in.
if {[llength [get_cells -quiet scan_en_root_buf]] > 0} {
  set_max_delay -from [get_pins scan_en_root_buf/A] -to [get_pins u_port*/scan_en] [expr {0.10 * $scan_period}]
}

source constraints/lle_top.derates.sdc

set scan_period 5000

# clocks
# The tester drives every clock input with the scan clock. The core clock input carries it from
# the top's scan multiplexer and is a clock of its own, so that the core-side ports count from the
# core registers' mean arrival, as the top's registers capture them. The PHY clock inputs reach
# only the closed legs' synchronizers.
create_clock -name scan_clk -period $scan_period \
  [get_ports {scan_clk rx_clk_full rx_clk_half tx_clk_full tx_clk_half}]
create_clock -name scan_core_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks {scan_clk scan_core_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_core_clk}]

# case analysis
# Scan clock through the scan multiplexers, resets straight from the pins. scan_en stays free,
# so that shift, capture and the switch between them are timed at the scan clock.
set_case_analysis 1 [get_ports scan_mode]

source constraints/drivers.sdc

# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tester inputs
# The tester has 40% of the scan period at the top's pins, and the top's wiring to the partition
# another 10%. The core-side inputs get the same budget: at the top they come from registers on
# the core tree.
set scan_delay [expr {0.50 * $scan_period}]
set tester [at_mean_arrival scan_clk]
set core_tester [at_mean_arrival scan_core_clk]
set scan_inputs [get_ports {scan_in* scan_en rx_half_rate tx_half_rate rx_lane*}]
set_input_delay {*}$tester -max $scan_delay $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set core_inputs [get_ports {req_credit req_taken* rsp_valid rsp_data* rsp_seq* rsp_kind* cfg_rx* cfg_tx*}]
set_input_delay {*}$core_tester -max $scan_delay $core_inputs
set_input_delay {*}$core_tester -min 0 $core_inputs

# resets
# The tester holds the resets through shift and capture, and they reach the registers through the
# synchronizers' bypass as well as the clock multiplexers' falling-edge stages. They are bounded
# to one scan period as asynchronous pins.
set resets [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay -ignore_clock_latency -from $resets $scan_period
set_false_path -hold -from $resets
# The ready synchronizers take a reset as data, which the timer counts as unconstrained without
# an arrival. An arrival at the scan clock's edge makes those ends timed under the bound above.
set_input_delay 0 -clock scan_clk $resets

# tester outputs
# The transmit lanes count from the scan clock's edge at the pins, as they do from the PHY
# clock's in the functional modes.
set tx_lanes [get_ports tx_lane*]
set_output_delay {*}$tester -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]
set core_outputs [get_ports {req_valid req_data* rsp_freed* rsp_tx_ready}]
set_output_delay {*}$core_tester -max $scan_delay $core_outputs
set_output_delay {*}$core_tester -min 0 $core_outputs
set_output_delay -clock scan_clk -max $scan_delay $tx_lanes
set_output_delay -clock scan_clk -min 0 $tx_lanes

source constraints/derates.sdc

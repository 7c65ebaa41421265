set scan_period 5000

# clocks
# The tester drives the scan clock and the PHY clock inputs with it. The partitions' views time
# their lanes against the PHY clock pins, and the core clock comes from the scan multiplexer.
create_clock -name scan_clk -period $scan_period \
  [get_ports {scan_clk p*_rx_clk_full p*_rx_clk_half p*_tx_clk_full p*_tx_clk_half}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# case analysis
# Scan clock through the scan multiplexers, resets straight from the pins. scan_en stays free,
# so that shift, capture and the switch between them are timed at the scan clock.
set_case_analysis 1 [get_ports scan_mode]

source constraints/drivers.sdc

# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# tester inputs
# The tester has 40% of the scan period at every data pin.
set tester_delay [expr {0.40 * $scan_period}]
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* scan_en p*_rx_lane*
  eng*_req_ready eng*_rsp_valid eng*_rsp_data* eng*_rsp_port* eng*_rsp_ctx*}]
set_input_delay {*}$tester -max $tester_delay $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs

# resets and rate selects
# The tester holds the resets through shift and capture, and they reach the registers through the
# synchronizers' bypass as well as the clock multiplexers' falling-edge stages. The rate selects
# are held too and enter the clock multiplexers through synchronizers. All are bounded to one scan
# period as asynchronous pins.
set async_inputs [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n p*_rx_half_rate p*_tx_half_rate}]
set_max_delay -ignore_clock_latency -from $async_inputs $scan_period
set_false_path -hold -from $async_inputs
# The partitions' views and the ready synchronizers take these pins as data, which the timer
# counts as unconstrained without an arrival. An arrival at the scan clock's edge makes those
# ends timed under the bound above.
set_input_delay 0 -clock scan_clk $async_inputs

# tester outputs
# The transmit lanes count from the scan clock's edge at each port's PHY clock pin, which the
# tester drives, as they do from the PHY clock's in the functional modes. The partitions launch
# them on their transmit trees, and the mean over the top's registers behind the core tree would
# ask them for hold that the view's arcs from the PHY clock pin cannot show.
set tester_outputs [get_ports {scan_out* eng*_req_valid eng*_req_data* eng*_req_port* eng*_rsp_ready eng*_rst_n}]
set_output_delay {*}$tester -max $tester_delay $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
foreach port {0 1 2 3} {
  set tx_pin [get_ports p${port}_tx_clk_full]
  set_output_delay -clock scan_clk -reference_pin $tx_pin -max $tester_delay [get_ports p${port}_tx_lane*]
  set_output_delay -clock scan_clk -reference_pin $tx_pin -min 0 [get_ports p${port}_tx_lane*]
}

source constraints/lle_top.derates.sdc

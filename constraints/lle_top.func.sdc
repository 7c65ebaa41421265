# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY lanes
# The PHY sees only the pins, so both lane directions count from the PHY clock's edge at its pin,
# never from a mean over registers. Written so, the flat timing, where the partitions' registers
# are visible, keeps the same reference.
set lane_delay [expr {0.35 * $port_period}]
foreach port {0 1 2 3} {
  set_input_delay -clock p${port}_rx_clk -max $lane_delay [get_ports p${port}_rx_lane*]
  set_input_delay -clock p${port}_rx_clk -min 0 [get_ports p${port}_rx_lane*]
}

# engine interfaces
set engine_delay [expr {0.45 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set engine_inputs [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_data* eng*_rsp_port* eng*_rsp_ctx*}]
set_input_delay {*}$core_outside -max $engine_delay $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs

# asynchronous inputs
# Resets assert asynchronously and are released through synchronizers in their own domains, and
# the rate selects enter the partitions' clock multiplexers through synchronizers. Each is bounded
# to one core period so that it reaches every first stage within a cycle of the others.
set async_inputs [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n p*_rx_half_rate p*_tx_half_rate}]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs
# The partitions' views check these pins against their own clocks, and the timer counts those
# ends as unconstrained without an arrival. An arrival at each port's clock edge makes them
# timed; the bound above still sets the limit.
foreach port {0 1 2 3} {
  set_input_delay 0 -clock p${port}_rx_clk [get_ports "p${port}_rx_rst_n p${port}_rx_half_rate"]
  set_input_delay 0 -clock p${port}_tx_clk [get_ports "p${port}_tx_rst_n p${port}_tx_half_rate"]
}

# PHY lanes, outputs
foreach port {0 1 2 3} {
  set_output_delay -clock p${port}_tx_clk -max $lane_delay [get_ports p${port}_tx_lane*]
  set_output_delay -clock p${port}_tx_clk -min 0 [get_ports p${port}_tx_lane*]
}

# engine interfaces, outputs
set engine_outputs [get_ports {eng*_req_valid eng*_req_data* eng*_req_port* eng*_rsp_ready eng*_rst_n}]
set_output_delay {*}$core_outside -max $engine_delay $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# crossings
# The configuration registers reach the partitions' receive and transmit copies, which keep
# loading for two cycles of their domain after its reset input rises. As inside the partition,
# the whole copy path is bounded to two core periods.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {p*_rx_clk p*_tx_clk}] [expr {2 * $core_period}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {p*_rx_clk p*_tx_clk}]

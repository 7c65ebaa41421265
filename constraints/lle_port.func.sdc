# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY lanes
# Both lane directions count from the PHY clock's edge at this partition's clock pin, as the PHY
# and the top see them. The top gives the PHY 35% of the port period at its pins. The partition
# abuts the PHY edge and the top's lane buffers are matched by its PHY clock buffer, so 5% of the
# full-rate period covers the difference and the wire at either rate. The hold delay that the
# receive insertion calls for is repaired here, ahead of the capture registers.
set lane_delay [expr {0.35 * $port_period + 0.05 * 888.889}]
set rx_lanes [get_ports rx_lane*]
set_input_delay -clock rx_clk -max $lane_delay $rx_lanes
set_input_delay -clock rx_clk -min 0 $rx_lanes

# core-side boundary, inputs
# Registered on both sides. The top's register and wire take 55% of the core period,
# the partition's own path the remaining 45%.
set boundary_delay [expr {0.55 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {req_credit req_taken* rsp_valid rsp_data* rsp_seq* rsp_kind* cfg_rx* cfg_tx*}]
set_input_delay {*}$core_outside -max $boundary_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# asynchronous inputs
# Resets assert asynchronously and are released through synchronizers, and the rate selects enter
# the clock multiplexers through synchronizers. Each is bounded to one core period so that it
# reaches every first stage within a cycle of the others.
set async_inputs [get_ports {core_rst_n rx_rst_n tx_rst_n rx_half_rate tx_half_rate}]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs
# The rate selects drive flip-flop data pins, which the timer counts as unconstrained without an
# arrival. An arrival at their own direction's clock edge makes those ends timed; the bound
# above still sets the limit.
set_input_delay 0 -clock rx_clk [get_ports rx_half_rate]
set_input_delay 0 -clock tx_clk [get_ports tx_half_rate]

# PHY lanes, outputs
# 8% of the full-rate period allows for the top's PHY clock buffer, lane buffer and wire
# (54 ps seen at SS).
set tx_lane_delay [expr {0.35 * $port_period + 0.08 * 888.889}]
set tx_lanes [get_ports tx_lane*]
set_output_delay -clock tx_clk -max $tx_lane_delay $tx_lanes
set_output_delay -clock tx_clk -min 0 $tx_lanes

# core-side boundary, outputs
set core_outputs [get_ports {req_valid req_data* rsp_freed* rsp_tx_ready}]
set_output_delay {*}$core_outside -max $boundary_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# crossings
# Each is bounded to the shorter period of its two clocks.
set crossing_delay [expr {min($port_period, $core_period)}]
# request FIFO write pointer and words, receive side out of reset
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk] $crossing_delay
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# request FIFO read pointer
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk] $crossing_delay
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# result FIFO write pointer and words, credit word, core side out of reset
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk] $crossing_delay
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# result FIFO read pointer, transmit side out of reset
set_max_delay -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk] $crossing_delay
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
# receive side out of reset and aligned, into the transmit status word
set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk] $port_period
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
# The receive configuration copy keeps loading for two cycles of its domain after the reset
# input rises, and those cycles are no shorter than the core's. A value that stands before the
# reset input rises is therefore caught if the copy path is within two core periods. The transmit
# copy comes from a frozen core-side register under the core-to-transmit bound above.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rx*] -to [get_clocks rx_clk] [expr {2 * $core_period}]

# Read after the top's mode file when the partitions' netlists are linked in, with flat_mode set.
# The top's file times each partition through its view, whose own mode file holds these
# exceptions. Here they are set on each instance, in the top's clock names.

foreach port {0 1 2 3} {
  set inst u_port$port

  # closed clock multiplexer legs
  switch $flat_mode {
    full {
      set_case_analysis 0 [get_pins "$inst/u_rx_clkmux.u_half_stage2/QN $inst/u_tx_clkmux.u_half_stage2/QN"]
    }
    half {
      set_case_analysis 0 [get_pins "$inst/u_rx_clkmux.u_full_stage2/QN $inst/u_tx_clkmux.u_full_stage2/QN"]
    }
  }
  if {$flat_mode eq "shift"} {
    continue
  }

  # crossings, each bounded to the shorter period of its two clocks
  set core [get_clocks core_clk]
  set rx [get_clocks p${port}_rx_clk]
  set tx [get_clocks p${port}_tx_clk]
  set core_period [get_property $core period]
  set port_period [get_property $rx period]
  set crossing_delay [expr {min($port_period, $core_period)}]
  # The top bounds every path from the core clock to a port clock by two core periods, for the
  # configuration copies. The tighter bound of the same rank below wins on the other paths.
  foreach {from to} [list $rx $core $core $rx $tx $core $core $tx] {
    set_max_delay -ignore_clock_latency -from $from -to $to $crossing_delay
    set_false_path -hold -from $from -to $to
  }
  set_max_delay -ignore_clock_latency -from $rx -to $tx $port_period
  set_false_path -hold -from $rx -to $tx
  set_max_delay -ignore_clock_latency -from $core -through [get_pins "$inst/cfg_rx*"] \
    -to $rx [expr {2 * $core_period}]
}

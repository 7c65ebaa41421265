set core_period 888.889

# clocks
# Every clock input of a unit runs at the full rate. A unit of two clocks crosses them through
# its own synchronizers and Gray-coded pointers, so each crossing is bounded to one period as at
# the levels.
set unit_clocks {}
foreach name {clk core_clk rx_clk tx_clk wr_clk rd_clk} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    create_clock -name $name -period $core_period $port
    lappend unit_clocks $name
  }
}
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
foreach from $unit_clocks {
  foreach to $unit_clocks {
    if {$from ne $to} {
      set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $core_period
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# unit ports
# The far side of a unit port is taken as a register and its wire, 10% of the period, so that
# a unit alone is sized as a level sizes it rather than squeezed by a guessed split of a path
# that runs through two units. Ports of a second clock's side are timed against the first clock
# and fall under the crossing bound above.
set unit_delay [expr {0.1 * $core_period}]
set unit_clock [lindex $unit_clocks 0]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $unit_clocks} {
    lappend data_inputs $port
  }
}
set_input_delay -clock $unit_clock -max $unit_delay $data_inputs
set_input_delay -clock $unit_clock -min 0 $data_inputs
set_output_delay -clock $unit_clock -max $unit_delay [all_outputs]
set_output_delay -clock $unit_clock -min 0 [all_outputs]
set_load 5 [all_outputs]

source constraints/drivers.sdc
source constraints/derates.sdc

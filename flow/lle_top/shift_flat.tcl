# Hold in shift of every output of the top, and of every scan input that ends in a
# partition, read on the whole block: the routed top with each partition's netlist
# and parasitics under its instance, at one corner.
# The top's own constraints see the partitions through their views, so they count
# the tester's reference from the mean scan clock arrival over the top's registers
# alone; read flat, the mean takes in the partitions' registers as well. The
# output pads of flow/lle_top/shift_hold.tcl take this reading as a target too.
# The scan inputs into the partitions have no other reading in shift, since the
# views hold scan_en at 0. Each row is: out or in, the port, the slack in ps.
source scripts/targets_lib.tcl

set corner [target_setting CORNER fast]
set port_netlist [target_setting PORT_NETLIST build/lle_top/shift_flat/lle_port.v]
set port_spef [target_setting PORT_SPEF build/lle_top/shift_flat/lle_port.spef]
set top_netlist [target_setting TOP_NETLIST build/lle_top/shift_flat/lle_top.v]
set top_spef [target_setting TOP_SPEF build/lle_top/shift_flat/lle_top.spef]
set out [target_setting SHIFT_FLAT_SLACKS build/lle_top/shift_flat/slack.$corner]

run_targets "shift flat $corner" {
  read_corner_liberty $corner
  set spefs [list $top_spef $port_spef]
  link_netlists lle_top [list $port_netlist $top_netlist] $spefs
  set ::clock_tree_built 1
  read_constraints [list constraints/lle_top.shift.sdc]
  set flat_mode shift
  source scripts/flat_timing.sdc
  set_propagated_clock [all_clocks]
  set rows {}
  foreach port [get_ports -quiet {scan_out* eng*_req_valid eng*_req_data* eng*_req_port* eng*_rsp_ready eng*_rst_n}] {
    set paths [find_timing_paths -to $port -path_delay min]
    if {[llength $paths] == 0} {
      target_fault "[get_name $port] has no hold path"
      continue
    }
    lappend rows "out [get_name $port] [ps [get_property [lindex $paths 0] slack]]"
  }
  foreach port [get_ports -quiet scan_in*] {
    set paths [find_timing_paths -from $port -path_delay min]
    if {[llength $paths] == 0} {
      target_fault "[get_name $port] has no hold path"
      continue
    }
    set path [lindex $paths 0]
    if {[regexp {^u_port[0-9]+/} [get_full_name [get_property $path endpoint]]]} {
      lappend rows "in [get_name $port] [ps [get_property $path slack]]"
    }
  }
  if {[llength $rows] == 0} {
    error "no output timed"
  }
  set channel [open $out w]
  puts $channel [join $rows \n]
  close $channel
  puts "shift flat $corner: hold of [llength $rows] ports in $out"
}

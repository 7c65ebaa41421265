set view_corners {SS FF}
source flow/lle_top/setup.tcl
source flow/lle_top/clock.tcl

read_db $results/placed.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7

# The ingress clock gates sit some 190 ps ahead of their flops in the tree, which
# their enables pay for. Larger gates drive their subtrees faster: freeing the
# sizes took the worst enable from -121 to -94 ps before repair.
unset_dont_use [get_lib_cells ICG*]
set_dont_use [get_lib_cells *xp*]

# Clock wires are estimated as M5, where the router puts the trunks; the
# platform's average (51 ohm/um) is nearly three times its resistance.
set_wire_rc -clock -layer M5

# Clock buffers of the fastest flavor in use: LVT took the core clock's insertion
# at the slow corner from 617 to 526 ps against RVT.
set clock_buffers [lmap size {12f 16f 24} {string cat BUFx$size $clock_suffix}]

set block [ord::get_db_block]
set clock_root [[[$block findInst u_core_clk_mux.u_scan_mux] findITerm Y] getNet]

# The PHY clocks pass from their pins, right under the partition, through their
# port buffers to the partition's own multiplexers, and get no tree here.
set phy_clock_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^p\d+_(rx|tx)_clk_(full|half)$} [$bterm getName]]} {
    lappend phy_clock_nets [[$bterm getNet] getName]
  }
}
foreach pattern {rx_clk_* tx_clk_*} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lle_port"] -filter "name =~ $pattern"] {
    lappend phy_clock_nets [get_name [get_nets -of_objects $pin]]
  }
}
set_cts_config -skip_nets $phy_clock_nets

# The tree builder would put the register files on a tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and are
# hung on the register tree after it.
set register_file_pins [detach_register_files $clock_root]

place_clock_gates
detailed_placement

# the router's own options for the tree, such as its bound on skew
set cts_options {}
flow_hook top_cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}$cts_options
# the gates keep the sizes that the tree was balanced with
set_dont_use [get_lib_cells ICG*]
attach_register_files $clock_root $register_file_pins [lindex $clock_buffers 0]
center_on_straps $clock_buffers

set scan_clock_tolerance 10
balance_scan_clock BUFx2$clock_suffix $scan_clock_tolerance
global_connect

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc_checked $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
# Setup is repaired at the slow corner and hold at the fast one. The register
# files ask about 50 ps of hold at their inputs. Hold is mended to zero first and
# then to the margin, so that what the margin costs in setup cannot take back
# the repair of real misses, as it did for the receive lanes in one pass.
set hold_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0
repair_timing -hold -hold_margin $hold_margin
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
check_scan_enable
check_port_buffers
check_supplies
end_checks cts
save_stage $results cts

estimate_parasitics -placement
report_clock_tree $results/reports/cts
report_stage $results cts $view_corners

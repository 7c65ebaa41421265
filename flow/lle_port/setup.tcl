source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/port_buffers.tcl

set design lle_port
set results [flow_setting RESULTS_DIR build/lle_port]
set sdc_file [flow_setting SDC_FILE constraints/lle_port.flow.sdc]
file mkdir $results/reports

# one corner unless the stage names more, the slow one first
if {![info exists view_corners]} {
  set view_corners SS
}
read_corner_views $view_corners

# scan: the reset synchronizers and the clock multiplexers' own flops stay plain
set scan_exclude {u_*rst_sync*.stage* u_*clkmux*}
set scan_domains {
  core_clk {core_clk}
  rx_clk {u_rx_clkmux.u_scan_mux}
  tx_clk {u_tx_clkmux.u_scan_mux}
}
set scan_first_stage {*.stage1_q*}
# Repair merges the stitch's scan enable buffers where the shift period leaves room, so the
# tree is held to a looser fanout after placement than the stitch's 24.
set scan_enable_fanout 64

# Hold is mended with a margin at the fast corner, so that the partition still meets hold
# when it is timed flat with the top, which reads it a few picoseconds worse.
set hold_margin 10

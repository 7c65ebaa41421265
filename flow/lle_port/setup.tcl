source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan_stitch.tcl

set design lle_port
set results [flow_setting RESULTS_DIR build/lle_port]
set sdc_file [flow_setting SDC_FILE constraints/lle_port.flow.sdc]
file mkdir $results/reports

read_views SS

# scan: the reset synchronizers and the clock multiplexers' own flops stay plain
set scan_exclude {u_*rst_sync*.stage* u_*clkmux*}
set scan_domains {
  core_clk {core_clk}
  rx_clk {u_rx_clkmux.u_scan_mux}
  tx_clk {u_tx_clkmux.u_scan_mux}
}
set scan_first_stage {*.stage1_q*}

source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan_stitch.tcl

set design lle_top
set results [flow_setting RESULTS_DIR build/lle_top]
set sdc_file [flow_setting SDC_FILE constraints/lle_top.flow.sdc]
file mkdir $results/reports

# the register files, then the partition's placed views
set port_views [flow_setting PORT_VIEWS build/lle_port/views]
set register_files {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $register_files {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}
lappend macro_lefs $port_views/lle_port.lef
lappend macro_libs $port_views/lle_port.slow.lib
foreach file [concat $macro_lefs $macro_libs] {
  if {![file exists $file]} {
    error "macro view $file missing"
  }
}
read_views SS $macro_lefs $macro_libs

# pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan: the reset synchronizer keeps its plain flops, the partitions stitch their own
set scan_exclude {u_*rst_sync*.stage*}
set scan_domains {
  core_clk {u_core_clk_mux.u_scan_mux}
}
set scan_first_stage {*.stage1_q*}
set scan_ports {96 127}

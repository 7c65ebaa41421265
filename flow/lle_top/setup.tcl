source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/reports.tcl
source flow/lib/port_buffers.tcl

set design lle_top
set results [flow_setting RESULTS_DIR build/lle_top]
set sdc_file [flow_setting SDC_FILE constraints/lle_top.flow.sdc]
file mkdir $results/reports

# the register files, then the partition's views of each corner
set port_views [flow_setting PORT_VIEWS build/lle_port/views]
set register_files {fakeregfile_64x64 fakeregfile_128x64}
set port_corner_names {SS slow TT typical FF fast}
set macro_lefs {}
foreach macro $register_files {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
lappend macro_lefs $port_views/lle_port.lef

# The register files have only a typical view, which every corner reads; the
# constraints derate it.
proc macro_libs {corner} {
  global platform_dir register_files port_views port_corner_names
  set libs {}
  foreach macro $register_files {
    lappend libs $platform_dir/lib/NLDM/$macro.lib
  }
  lappend libs $port_views/lle_port.[dict get $port_corner_names $corner].lib
  return $libs
}

# one corner unless the stage names more, the slow one first
if {![info exists view_corners]} {
  set view_corners SS
}
foreach file [concat $macro_lefs {*}[lmap corner $view_corners {macro_libs $corner}]] {
  if {![file exists $file]} {
    error "macro view $file missing"
  }
}
if {[llength $view_corners] == 1} {
  read_views $view_corners $macro_lefs [macro_libs $view_corners]
} else {
  define_corners {*}$view_corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner $view_corners {
    foreach lib [concat [kit_liberty $corner] [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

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

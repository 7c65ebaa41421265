source flow/lib/flow.tcl
source flow/lib/checks.tcl

set design lle_port
set results [flow_setting RESULTS_DIR build/lle_port]
set views [flow_setting VIEWS_DIR $results/views]
set sdc_file [flow_setting SDC_FILE constraints/lle_port.view.sdc]
set corner [flow_setting CORNER SS]
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner]} {
  error "views: no corner $corner, only [dict keys $corner_names]"
}
set name [dict get $corner_names $corner]
# placed for an early top, final for the hand-off
set stage [flow_setting VIEW_STAGE placed]
set routed [expr {$stage in {route final}}]
file mkdir $views

# One corner a session. With several loaded, each view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
read_views $corner
read_db $results/$stage.odb
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/$design.$name.spef
  read_spef $views/$design.$name.spef
} else {
  estimate_parasitics -placement
}
end_checks "views $corner"

write_timing_model -library_name ${design}_$name -cell_name $design $views/$design.$name.lib

# the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

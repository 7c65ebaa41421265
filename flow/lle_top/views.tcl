source flow/lib/flow.tcl

set corner [flow_setting CORNER SS]
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner]} {
  error "views: no corner $corner, only [dict keys $corner_names]"
}
set name [dict get $corner_names $corner]

# One corner a session, with the partitions' views of that corner. With several
# loaded, each view gets the slow corner's clock-to-output, which hides hold misses.
set view_corners $corner
source flow/lle_top/setup.tcl
set views [flow_setting VIEWS_DIR $results/handoff]
set sdc_file [flow_setting SDC_FILE constraints/lle_top.view.sdc]
file mkdir $views

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$design.$name.spef
read_spef $views/$design.$name.spef
end_checks "views $corner"

write_timing_model -library_name ${design}_$name -cell_name $design $views/$design.$name.lib

# the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

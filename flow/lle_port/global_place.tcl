source flow/lle_port/setup.tcl

read_db $results/floorplan.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6
set placer_options {}
flow_hook global_place

# first placement by wire length alone, for the scan order
set density 0.62
global_placement -density $density {*}$placer_options

# chains of about 400 flops, stitched by location within each clock domain
set chain_limit 400
scan_stitch $scan_domains $chain_limit $scan_first_stage BUFx4f$cell_suffix 24 $results/reports/scan_chains.rpt
global_connect

global_placement -timing_driven -incremental -density $density {*}$placer_options

check_constrained $results/reports/unconstrained.rpt
check_supplies
end_checks global_place

save_stage $results global

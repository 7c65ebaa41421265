source flow/lle_top/setup.tcl

read_db $results/floorplan.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7
flow_hook global_place

# first placement by wire length alone, for the scan order
set density 0.6
set seed 1
global_placement -density $density -random_seed $seed

# The stitcher takes every scan_in[*] port from 0 up, and the first 96 carry the
# partitions' chains. While it runs, the top's own ports stand in as 0 to 31
# (its report counts port 96 as chain 0) and the others go by spare names.
# Names must stay unique, so each port passes through its spare name first.
proc with_scan_ports {first last script} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
      lappend ports $bterm $direction $bit
    }
  }
  foreach {bterm direction bit} $ports {
    $bterm rename spare_scan_$direction\[$bit\]
  }
  foreach {bterm direction bit} $ports {
    if {$bit >= $first && $bit <= $last} {
      $bterm rename scan_$direction\[[expr {$bit - $first}]\]
    }
  }
  set status [catch {uplevel 1 $script} message options]
  foreach {bterm direction bit} $ports {
    $bterm rename spare_scan_$direction\[$bit\]
  }
  foreach {bterm direction bit} $ports {
    $bterm rename scan_$direction\[$bit\]
  }
  return -options $options $message
}

# chains of at most 400 flops, stitched by location
set chain_limit 400
lassign $scan_ports first last
with_scan_ports $first $last {
  scan_stitch $scan_domains $chain_limit $scan_first_stage BUFx4f$cell_suffix 24 \
    $results/reports/scan_chains.rpt
}
global_connect

global_placement -timing_driven -incremental -density $density -random_seed $seed

check_constrained $results/reports/unconstrained.rpt
check_supplies
end_checks global_place

save_stage $results global

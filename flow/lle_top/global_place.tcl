source flow/lle_top/setup.tcl

read_db $results/floorplan.odb
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7
set placer_options {}
flow_hook global_place

# first placement by wire length alone, for the scan order
set density 0.6
global_placement -density $density {*}$placer_options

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

# The partitions' scan_en pins get a net and driver of their own, apart from the
# top's tree. Left on that tree, they were reached through the hold buffers and
# rebuffered chains that repair made for the top's flops, 1.45 ns from the port
# against the 0.5 ns that the partition's budget leaves the top: the views hold
# scan_en at 0, so no repair at this level times that path. The nets from the
# port to the split are held, so that no hold buffer lands ahead of it.
proc scan_enable_split {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set port_net [[$block findBTerm scan_en] getNet]
  lassign [[$block findBTerm scan_en] getFirstPinLocation] found port_x port_y
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lle_port"} {
      lappend partition_pins [$inst findITerm scan_en]
    }
  }
  if {[llength $partition_pins] == 0} {
    error "no partition to take scan_en"
  }

  # Placement may have buffered the pins already: they leave those nets, and
  # buffers left without a load go.
  set left {}
  foreach pin $partition_pins {
    set net [$pin getNet]
    $pin disconnect
    if {$net ne "NULL" && $net ne $port_net} {
      dict set left [$net getName] 1
    }
  }
  set removed 0
  foreach name [dict keys $left] {
    set net [$block findNet $name]
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  set others [$port_net getITerms]

  # a root at the port, then one buffer for the top's tree and one for the partitions
  # a cell and a net of one name break the netlist's Verilog
  set root [new_inst $block $master scan_en_root_buf $port_x $port_y]
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block scan_en_root]
  [$root findITerm Y] connect $root_net
  foreach {name loads} [list scan_en_core $others scan_en_partitions $partition_pins] {
    set inst [new_inst $block $master ${name}_buf $port_x $port_y]
    [$inst findITerm A] connect $root_net
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
      connect_iterm $iterm $net
    }
  }
  foreach object [list $port_net $root_net $root] {
    $object setDoNotTouch 1
  }
  puts "scan enable: [llength $partition_pins] partitions behind scan_en_partitions, [llength $others] top loads behind scan_en_core, $removed buffers without a load removed"
}
global_connect

global_placement -timing_driven -incremental -density $density {*}$placer_options

# after placement, which would otherwise buffer the partitions' pins into the top's tree
scan_enable_split BUFx4f$cell_suffix
global_connect

check_constrained $results/reports/unconstrained.rpt
check_supplies
end_checks global_place

save_stage $results global

source flow/lle_top/setup.tcl

read_verilog $results/synth.v
link_design $design
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
flow_hook floorplan

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_dbu [$site_master getWidth]
set row_dbu [$site_master getHeight]
set port_master [[ord::get_db] findMaster lle_port]
set port_dbu [$port_master getWidth]
set port_height_dbu [$port_master getHeight]
if {$port_height_dbu % $row_dbu != 0} {
  error "partition height [um $port_height_dbu] um is not a whole number of rows"
}

# Partitions sit on a step that is a whole number of sites and of M5 pitches,
# so that every copy has its pins on the top's tracks. The channel between two
# copies is the rest of the step, at most 12 um.
set channel_max 12.0
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step_grid $site_dbu
while {$step_grid % $m5_pitch != 0} {
  incr step_grid $site_dbu
}
set port_step [expr {($port_dbu + [dbu $channel_max]) / $step_grid * $step_grid}]
set port_channel [expr {$port_step - $port_dbu}]
if {$port_channel < 0} {
  error "no step for partitions [um $port_dbu] um wide"
}

# Rows stay 2 um clear of the macros, and a row piece under 14 um beside one
# is dropped, since it would get no tap.
set keepout 2.0
set row_min 14.0

# core: four partitions in a row along the PHY edge under a band for the
# queues, reorder and replay buffers and the top's logic. Under the partitions
# a strip of rows holds the PHY pins' port buffers and the lanes' hold buffers,
# with the keep-out between it and the partitions. The receive lanes take some
# 6,000 hold buffers against the partitions' own clock insertion; in four rows
# they pushed the transmit lanes' port buffers away.
set port_count 4
set band 90.0
set strip_rows 8
set core_width_dbu [expr {($port_count - 1) * $port_step + $port_dbu}]
set sites [expr {($core_width_dbu + $site_dbu - 1) / $site_dbu}]
set port_rows [expr {$port_height_dbu / $row_dbu}]
set band_rows [expr {round([dbu $band] / double($row_dbu))}]
set strip_dbu [expr {($strip_rows + ([dbu $keepout] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
set rows [expr {$strip_dbu / $row_dbu + $port_rows + $band_rows}]

# the margin keeps the core's corner on the step grid too
set margin [um [expr {3 * $step_grid}]]
set core_width [um [expr {$sites * $site_dbu}]]
set core_height [um [expr {$rows * $row_dbu}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: %d rows of %d sites, partitions every %.3f um with %.3f um channels" \
  $rows $sites [um $port_step] [um $port_channel]]

source flow/lle_top/macros.tcl

scan_swap $scan_exclude $results/scan_swap.rpt

# taps every row, well inside the kit's 30 um reach
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout -row_min_width $row_min

source flow/lle_top/pdn.tcl

# pins: each PHY pin right under its partition pin, the rest on the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set phy_pins 0
foreach bterm [$block getBTerms] {
  if {![string match p*_* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $port_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "PHY port [$bterm getName] reaches no partition pin"
  }
  set box [$target getBBox]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$die yMin]]] \
    -force_to_die_boundary
  incr phy_pins
}
puts "pins: $phy_pins PHY pins under their partition pins"

proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port $pattern"
    }
    set names [lmap port $ports {get_name $port}]
    lappend bits {*}[lsort -dictionary $names]
  }
  return $bits
}

proc north_group {name patterns from to} {
  set bits [port_bits $patterns]
  set_io_pin_constraint -pin_names $bits -region top:[format %.3f-%.3f [um $from] [um $to]]
  set_io_pin_constraint -pin_names $bits -group -order
  puts [format "pins %-12s top %4d at %.1f-%.1f um" $name [llength $bits] [um $from] [um $to]]
}

# Each engine's pins over its queue group, each port's scan pins over the
# partition's own at its east end, and the core clock, reset and scan control
# in the channel at the middle of the die.
set scan_span [dbu 16.0]
set scan_chains 24
dict for {index x} $slots {
  north_group engine$index [list eng${index}_rsp_* eng${index}_req_valid eng${index}_req_ready eng${index}_rst_n \
    eng${index}_req_port* eng${index}_req_data*] [expr {$x + [lindex $buffer_span 0]}] \
    [expr {$x + $port_dbu - $scan_span}]
  set first [expr {$index * $scan_chains}]
  set last [expr {$first + $scan_chains - 1}]
  set scan_bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_bits scan_in\[$bit\] scan_out\[$bit\]
  }
  north_group scan$index $scan_bits [expr {$x + $port_dbu - $scan_span}] [expr {$x + $port_dbu}]
}
set middle [dict get $slots [expr {$port_count / 2}]]
set top_bits {core_clk core_rst_n scan_clk scan_mode scan_en}
lassign $scan_ports first last
for {set bit $first} {$bit <= $last} {incr bit} {
  lappend top_bits scan_in\[$bit\] scan_out\[$bit\]
}
north_group control $top_bits [expr {$middle - $port_channel}] \
  [expr {$middle + [lindex $buffer_span 0]}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

check_supplies
check_macros {R0 MY}
check_channels
end_checks floorplan

save_stage $results floorplan

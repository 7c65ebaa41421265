source flow/lle_port/setup.tcl

read_verilog $results/synth.v
link_design $design
read_sdc_checked $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
flow_hook floorplan

# The core keeps the outline of RTL freeze, sized then for 54% utilization after the
# scan swap, width twice the height. Sized anew, the queue credit logic took it one row
# over the die area goal.
set rows 274
set aspect 2.0
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set cell_area [scan_swapped_area $scan_exclude]
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
puts [format "floorplan: %.1f um2 of cells, %d rows of %d sites, %.1f%% utilization" $cell_area $rows \
  $sites [expr {100.0 * $cell_area / ($rows * $row_height * $sites * $site_width)}]]

# Margins of whole rows and sites keep the die at the core's aspect and the
# rows on the tracks, which start at the die's corner.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

scan_swap $scan_exclude $results/scan_swap.rpt

# taps every row, well inside the kit's 30 um reach
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/lle_port/pdn.tcl

# pins: PHY on the south edge by lane, core side on the north edge by interface
set die [[ord::get_db_block] getDieArea]
set die_width [um [$die dx]]
set die_left [um [$die xMin]]

proc port_bits {names} {
  set bits {}
  foreach name $names {
    set bit 0
    while {[llength [get_ports -quiet $name\[$bit\]]] == 1} {
      lappend bits $name\[$bit\]
      incr bit
    }
    if {$bit == 0} {
      if {[llength [get_ports -quiet $name]] != 1} {
        error "no port $name"
      }
      lappend bits $name
    }
  }
  return $bits
}

# Lay groups side by side along an edge, each in a stretch as long as its
# share of the pins, in the order given. Small groups count as eight pins.
# Ordered groups keep their bits adjacent and in order, the others spread
# over their stretch.
proc pin_groups {edge left width ordered groups} {
  set total 0
  foreach {name ports} $groups {
    incr total [expr {max(8, [llength [port_bits $ports]])}]
  }
  set start $left
  foreach {name ports} $groups {
    set bits [port_bits $ports]
    set end [expr {$start + $width * max(8, [llength $bits]) / double($total)}]
    set_io_pin_constraint -pin_names $bits -region $edge:[format %.3f-%.3f $start $end]
    if {$ordered} {
      set_io_pin_constraint -pin_names $bits -group -order
    }
    puts [format "pins %-14s %-6s %4d at %.1f-%.1f um" $name $edge [llength $bits] $start $end]
    set start $end
  }
}

set edge_margin 2.0
pin_groups bottom [expr {$die_left + $edge_margin}] [expr {$die_width - 2 * $edge_margin}] 1 {
  lane0 {rx_lane0 tx_lane0}
  lane1 {rx_lane1 tx_lane1}
  lane2 {rx_lane2 tx_lane2}
  lane3 {rx_lane3 tx_lane3}
  phy_control {rx_clk_full rx_clk_half rx_half_rate rx_rst_n tx_clk_full tx_clk_half tx_half_rate tx_rst_n}
  lane4 {rx_lane4}
  lane5 {rx_lane5}
  lane6 {rx_lane6}
  lane7 {rx_lane7}
}
pin_groups top [expr {$die_left + $edge_margin}] [expr {$die_width - 2 * $edge_margin}] 0 {
  result {rsp_valid rsp_kind rsp_seq rsp_data}
  flow_control {req_credit req_taken rsp_freed rsp_tx_ready}
  core_clock {core_clk core_rst_n}
  request {req_valid req_data}
  configuration {cfg_rx cfg_tx}
  scan {scan_clk scan_mode scan_en scan_in scan_out}
}
place_pins -hor_layers M4 -ver_layers M5

check_supplies
check_macros {}
end_checks floorplan

save_stage $results floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 as in the partition, then M7
# straps and a mesh on M8 and M9 under the bumps. Signals stay on M7 and below,
# so the mesh takes as much metal as the technology LEF's spacing allows: each net holds 46%
# of each layer. The deck's via spacing needs the cut pitches on M6 to M7 and
# M8 to M9.
set mesh_width 0.48
set mesh_spacing 0.04
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins under the core's M7 straps and a narrow pair
# between each two of them, which costs 6% of M7 over the partitions. A partition
# grid replaces the core's straps over the macro, so it draws both.
define_pdn_grid -name partitions -macro -cells {^lle_port$} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid partitions -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 6.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Reorder and replay buffers: M4 supply pins, joined by M5 straps across each
# macro. The halo is under the rows' keep-out, so the last rail below a macro
# still meets the core straps.
define_pdn_grid -name buffers -macro -cells {^fakeregfile_128x64$} -voltage_domains CORE \
  -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# Engine queues, the largest current: wide M5 straps at 2.35 um across the pins
# and an M7 pair above each, which lands on the mesh; M5 and M7 meet through the
# core's M6 straps where they cross. A direct M5 to M7 join would lay an M6 pad
# along the whole macro under every strap and close M6 over the queues. No halo
# where two queues abut.
foreach {orientation halo} {R0 {1.0 1.0 0 0} MY {0 1.0 1.0 0}} {
  set grid queues_$orientation
  define_pdn_grid -name $grid -macro -cells {^fakeregfile_64x64$} -orient $orientation \
    -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 2.35 -offset 0.2
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.072 -pitch 2.35 -offset 0.16
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# Bumps: a regular array over the die, VDD and VSS alternating like a
# checkerboard. Each bump feeds the M9 straps of its net under its pad, at
# points along each strap, so the sign-off's drop sees the pad's width.
set bump_pitch 40.0
set bump_pad 16.0
set bump_point_step 2.0
set die [[ord::get_db_block] getDieArea]
set columns [expr {int([um [$die dx]] / $bump_pitch)}]
set bump_rows [expr {int([um [$die dy]] / $bump_pitch)}]
set first_x [expr {[um [$die xMin]] + ([um [$die dx]] - ($columns - 1) * $bump_pitch) / 2}]
# the array stands above the die's centre, so that its top row lies over the
# engine queues, the largest current
set bump_rise 14.0
set first_y [expr {[um [$die yMin]] + ([um [$die dy]] - ($bump_rows - 1) * $bump_pitch) / 2 + $bump_rise}]
if {$first_y + ($bump_rows - 1) * $bump_pitch + $bump_pad / 2 > [um [$die yMax]]} {
  flow_fault [format "the top row of bumps (pad to %.1f um) leaves the die" \
    [expr {$first_y + ($bump_rows - 1) * $bump_pitch + $bump_pad / 2}]]
}

proc mesh_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
    }
  }
  return $straps
}

set feeds [dict create VDD {} VSS {}]
set straps [dict create VDD [mesh_straps VDD] VSS [mesh_straps VSS]]
set bumps 0
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set points 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2}]
      if {abs($center - $x) > $bump_pad / 2} {
        continue
      }
      for {set point [expr {$y - $bump_pad / 2}]} {$point <= $y + $bump_pad / 2} \
        {set point [expr {$point + $bump_point_step}]} {
        if {$point >= $y0 && $point <= $y1} {
          dict lappend feeds $net [format {["M9", %.3f, %.3f]} $center $point]
          incr points
        }
      }
    }
    if {$points == 0} {
      flow_fault [format "bump %s at %.1f %.1f meets no M9 strap" $net $x $y]
    }
    incr bumps
  }
}
set channel [open $results/bumps.toml w]
puts $channel "# bump feed points, written by flow/lle_top/pdn.tcl from the floorplan; signoff/lle_top.bumps.toml is a copy"
puts $channel "\[power\]"
dict for {net points} $feeds {
  puts $channel "sources.$net = \["
  puts $channel "  [join $points ",\n  "]"
  puts $channel "\]"
}
close $channel
puts [format "bumps: %d at %.0f um pitch, %d VDD and %d VSS feed points, see %s" $bumps $bump_pitch \
  [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]] $results/bumps.toml]

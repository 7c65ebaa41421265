set block [ord::get_db_block]
set core [$block getCoreArea]

# instances of a master, keyed by the part of their names that the pattern takes
proc macro_instances {master pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> key]} {
      error "macro [$inst getName] of $master has no place in the floorplan"
    }
    dict lappend found $key $inst
  }
  return $found
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The register files' write masks are tied high in the RTL. Synthesis gives
# them one tie cell, and the repair before the tree gave each pin a tie cell of
# its own: 64 a register file, which stood in a column at the end of each pin
# edge's free strip. The router reported their pins and the register files' read
# data pins beside them as walled in (the reorder buffer of port 1, the replay
# buffer of port 2), which ended every detailed route with violations left.
# Pins next to each other on the edge now share a tie cell, a group of them to
# a cell, and the nets are held so that the repair does not split them again.
proc share_register_file_ties {insts group} {
  set block [ord::get_db_block]
  set tie_pins [dict create {*}$::tie_high_cell {*}$::tie_low_cell]
  set old_nets [dict create]
  set tie_nets {}
  set cells 0
  set pins 0
  foreach inst $insts {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![dict exists $tie_pins [[$driver getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lappend tied [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [$driver getMaster] $iterm]
    }
    set stem [string map {. _ \\ "" [ _ ] _} [$inst getName]]
    set master ""
    set count 0
    foreach entry [lsort -integer -index 0 $tied] {
      lassign $entry y x pin_master iterm
      if {$master ne $pin_master || $count >= $group} {
        set master $pin_master
        set count 0
        set tie [odb::dbInst_create $block $master ${stem}_tie_$cells]
        # a net named like a cell of the same module is no Verilog: the sign-off's
        # netlist reader stopped on it
        set tie_net [odb::dbNet_create $block ${stem}_tied_$cells]
        [$tie findITerm [dict get $tie_pins [$master getName]]] connect $tie_net
        lappend tie_nets $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr cells
      }
      set net [$iterm getNet]
      dict set old_nets [$net getName] $net
      $iterm disconnect
      $iterm connect $tie_net
      incr count
      incr pins
    }
  }
  # held once wired, so that the repairs do not split them again
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  # synthesis' own tie cells go where they are left without a load
  set removed 0
  dict for {name net} $old_nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  puts "ties: $pins register file pins on $cells tie cells, up to $group a cell; $removed tie cells of synthesis removed"
}

# A register file's pins are 24 nm wide on M4. Where an M5 track crosses one,
# the router puts a via on the pin whose M4 patch reaches the macro's own supply
# stripe 48 nm inside the edge, which broke spacing at every pin of the replay
# buffers. Each group of abutting register files moves east by the same amount,
# under one M5 pitch, so that its pins lie as far from the tracks as they can.
proc clear_pins_of_tracks {insts} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
  set units {}
  set unit {}
  foreach inst $insts {
    set last [lindex $unit end]
    if {$last ne "" && ([[$last getBBox] xMax] != [[$inst getBBox] xMin] ||
                        [[$last getBBox] yMin] != [[$inst getBBox] yMin])} {
      lappend units $unit
      set unit {}
    }
    lappend unit $inst
  }
  if {[llength $unit] > 0} {
    lappend units $unit
  }
  set worst $step
  foreach unit $units {
    set centers {}
    set half 0
    foreach inst $unit {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          set box [$iterm getBBox]
          lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
          set half [expr {([$box xMax] - [$box xMin]) / 2}]
          break
        }
      }
    }
    set best_shift 0
    set best -$step
    for {set shift 0} {$shift < $step} {incr shift} {
      set clearance $step
      foreach center $centers {
        set phase [expr {($center + $shift - $origin) % $step}]
        set clearance [expr {min($clearance, min($phase, $step - $phase) - $half)}]
      }
      if {$clearance > $best} {
        set best $clearance
        set best_shift $shift
      }
    }
    foreach inst $unit {
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $best_shift}] $y
      $inst setPlacementStatus $status
    }
    set worst [expr {min($worst, $best)}]
  }
  if {$worst <= 0} {
    error "register file pins: an M5 track crosses a pin in every place within one pitch"
  }
  puts [format "register files: %d groups moved clear of the M5 tracks, pins at least %.3f um from one" \
    [llength $units] [um $worst]]
}

# partitions along the PHY edge over the strip, the first and last flush with
# the core's sides
set partitions [macro_instances lle_port {^u_port(\d+)$}]
if {[dict size $partitions] != $port_count} {
  error "[dict size $partitions] partitions, not $port_count"
}
set slots {}
dict for {index insts} $partitions {
  set x [expr {[$core xMin] + $index * $port_step}]
  place_at [lindex $insts 0] $x [expr {[$core yMin] + $strip_dbu}] R0
  dict set slots $index $x
}
set band_bottom [expr {[$core yMin] + $strip_dbu + $port_height_dbu}]

# Register files. Their pins are on the west edge (M4), so a macro whose logic
# lies east is mirrored (MY). Each pin edge faces a channel with rows a little
# over the 14 um least, room for about five hold buffers an input.
set keepout_dbu [dbu $keepout]
set row_min_dbu [dbu [expr {$row_min + 0.4}]]
set channel_dbu [expr {$row_min_dbu + 2 * $keepout_dbu}]

# offsets of macros side by side, with a channel wherever a pin edge faces the gap
proc row_offsets {orientations width} {
  global channel_dbu
  set offsets {}
  set offset 0
  set previous ""
  foreach orientation $orientations {
    if {$previous eq "MY" || ($previous ne "" && $orientation eq "R0")} {
      incr offset $channel_dbu
    }
    lappend offsets $offset
    incr offset $width
    set previous $orientation
  }
  return [list $offsets $offset]
}

# Reorder and replay buffer of each port above its partition's result pins,
# face to face across one channel, where the placer puts the logic of both.
# With both facing east, most of the replay buffer's read logic still went into
# that channel, and its pins could not be routed round the macro. The gap over
# the partition leaves its north pins free to the router.
set buffer_master [[ord::get_db] findMaster fakeregfile_128x64]
set buffer_orientations {MY R0}
lassign [row_offsets $buffer_orientations [$buffer_master getWidth]] buffer_offsets buffer_width
set buffer_gap [dbu 10.0]
set buffer_left [expr {$keepout_dbu + $row_min_dbu}]
set buffer_span [list $buffer_left [expr {$buffer_left + $buffer_width}]]
set buffers [macro_instances fakeregfile_128x64 {^u_((?:rob|replay)\d+)\.}]
dict for {index x} $slots {
  set pair {}
  foreach kind {rob replay} {
    if {![dict exists $buffers $kind$index]} {
      error "port $index has no $kind buffer"
    }
    lappend pair [lindex [dict get $buffers $kind$index] 0]
  }
  set y [expr {$band_bottom + $buffer_gap}]
  foreach inst $pair offset $buffer_offsets orientation $buffer_orientations {
    place_at $inst [expr {$x + $buffer_left + $offset}] $y $orientation
  }
}

# Engine queues along the north edge, five macros a group, in pairs back to
# back. Each group lies in the x span of its slot that no reorder or replay
# buffer covers, so no macro column stacks two macros deep, and leaves full
# rows east of it.
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_orientations {R0 MY R0 MY R0}
lassign [row_offsets $queue_orientations [$queue_master getWidth]] queue_offsets queue_width
set free_left [expr {[lindex $buffer_span 1] + $keepout_dbu}]
set free_right [expr {$port_dbu - $keepout_dbu - $row_min_dbu}]
if {$free_right - $free_left < $queue_width} {
  error [format "an engine queue group (%.2f um) does not fit beside the buffers of a %.2f um slot" \
    [um $queue_width] [um $port_dbu]]
}
set queue_left [expr {$free_left + ($free_right - $free_left - $queue_width) / 2}]
set queue_span [list $queue_left [expr {$queue_left + $queue_width}]]
set queues [macro_instances fakeregfile_64x64 {^u_queue(\d+)\.}]
dict for {index x} $slots {
  set group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $queues $index]]
  if {[llength $group] != [llength $queue_orientations]} {
    error "engine queue $index has [llength $group] macros"
  }
  # place_macro puts the pins on tracks, up to one M4 pitch up
  set y [expr {[$core yMax] - [$queue_master getHeight] - [[[ord::get_db_tech] findLayer M4] getPitch]}]
  foreach inst $group offset $queue_offsets orientation $queue_orientations {
    place_at $inst [expr {$x + $queue_left + $offset}] $y $orientation
  }
}
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend register_files $inst
  }
}
clear_pins_of_tracks $register_files
share_register_file_ties $register_files 8

# The first rows in front of a register file's pin edge stay free of cells, so
# that the wires leaving its pins have room. Buffers placed there by repair
# walled in pins on both sides of the reorder and replay channel, and the
# router left them open.
# The strip begins past the end caps that the rows get at the keep-out, with
# room for a row end that falls short of the keep-out by up to a site.
set pin_room [dbu 2.0]
set end_cap [expr {2 * [[[ord::get_db] findMaster $tap_cell] getWidth]}]
foreach inst $register_files {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $keepout_dbu + $end_cap}]
  } else {
    set x0 [expr {[$box xMin] - $keepout_dbu - $end_cap - $pin_room}]
  }
  odb::dbBlockage_create $block [expr {max($x0, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout_dbu, [$core yMin])}] [expr {min($x0 + $pin_room, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout_dbu, [$core yMax])}]
}

puts [format "macros: partitions every %.3f um, buffers at %.2f-%.2f um and queues at %.2f-%.2f um of each slot" \
  [um $port_step] [um [lindex $buffer_span 0]] [um [lindex $buffer_span 1]] \
  [um [lindex $queue_span 0]] [um [lindex $queue_span 1]]]

# Every row piece beside a macro is at least 14 um long or gone, and partitions
# stand at most 12 um apart.
proc check_channels {} {
  global keepout_dbu row_min channel_max
  set block [ord::get_db_block]
  set boxes {}
  set ports {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
      if {[[$inst getMaster] getName] eq "lle_port"} {
        lappend ports [$inst getBBox]
      }
    }
  }
  set short 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    if {$length >= [dbu $row_min]} {
      continue
    }
    foreach macro $boxes {
      set beside [expr {abs([$box xMin] - [$macro xMax]) <= $keepout_dbu + [dbu 0.5] ||
                        abs([$box xMax] - [$macro xMin]) <= $keepout_dbu + [dbu 0.5]}]
      if {$beside && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        incr short
        if {$short <= 10} {
          flow_fault [format "row %s beside a macro is %.3f um long" [$row getName] [um $length]]
        }
        break
      }
    }
  }
  set ports [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $ports]
  foreach left [lrange $ports 0 end-1] right [lrange $ports 1 end] {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap > [dbu $channel_max] || $gap < 0} {
      flow_fault [format "partition channel %.3f um" [um $gap]]
    }
  }
  puts "channels checked: [llength $ports] partitions, $short short rows beside macros"
}

set view_corners TT
source flow/lle_top/setup.tcl

# The final database with its parasitics, or an earlier stage's to judge a
# grid change cheaply. Cells that the stage has not placed yet draw nothing,
# and at the floorplan only the macros draw, since ties and taps stand off
# the rails until placement.
set stage [flow_setting IR_STAGE final]
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc_checked constraints/lle_top.full.sdc
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the analysis. They get
# M7's sheet resistance, as the sign-off's drop analysis assumes.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Instance power as the sign-off counts it: Liberty power at the workload's
# activity from the sign-off's power table, plus the limits' macro_mw on each
# register file and the partition's own run on each partition.
if {![info exists ::env(PORT_POWER_MW)] || ![string is double -strict $::env(PORT_POWER_MW)]} {
  error "PORT_POWER_MW is not set: the partition's sign-off run gives it"
}
set power_table [flow_setting POWER_TABLE build/signoff/lle_top/power/instances.tsv]
if {![file exists $power_table]} {
  error "no power table $power_table: the top's sign-off power check writes it"
}
set channel [open $power_table]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  error "$power_table: unexpected header '$header'"
}
set table_power [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set table_power [lindex $fields 0] [lindex $fields 5]
}
close $channel

set macro_mw [dict create]
set channel [open signoff/lle_top.limits.toml]
foreach line [split [read $channel] \n] {
  if {[regexp {^macro_mw\s*=\s*\{(.*)\}} $line -> entries]} {
    foreach entry [split $entries ,] {
      if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
        error "macro_mw entry '$entry' not understood"
      }
      dict set macro_mw $master $milliwatts
    }
  }
}
close $channel
if {[dict size $macro_mw] == 0} {
  error "signoff/lle_top.limits.toml states no macro_mw"
}

# group of a register file: its engine queue, or its port's reorder and replay pair
proc register_file_group {name} {
  if {[regexp {^u_queue(\d+)\.} $name -> index]} {
    return queue$index
  }
  if {[regexp {^u_(?:rob|replay)(\d+)\.} $name -> index]} {
    return buffers$index
  }
  return other
}

set macro_count 0
set matched 0
set missing 0
set unplaced_w 0.0
set placed_w 0.0
set group_w [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $table_power $name]} {
    set watts [dict get $table_power $name]
    incr matched
  } else {
    set watts 0.0
    incr missing
  }
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    set group [register_file_group $name]
    if {![dict exists $group_w $group]} {
      dict set group_w $group 0.0
    }
    dict set group_w $group [expr {[dict get $group_w $group] + $watts}]
    incr macro_count
  } elseif {$master eq "lle_port"} {
    set watts [expr {$watts + $::env(PORT_POWER_MW) * 1e-3}]
    incr macro_count
  }
  if {$stage eq "floorplan" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
  if {![$inst isPlaced]} {
    set unplaced_w [expr {$unplaced_w + $watts}]
    set watts 0.0
  }
  set placed_w [expr {$placed_w + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$macro_count != 32} {
  flow_fault "$macro_count register files and partitions found, not 32"
}

# the typical corner's supply, from the kit's library
set supply ""
set channel [open [lindex [kit_liberty TT] 0]]
while {[gets $channel line] >= 0} {
  if {[regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)} $line -> supply]} {
    break
  }
}
close $channel
if {$supply eq ""} {
  error "no VDD voltage in the typical library"
}

# the floorplan's bump feed points, each a 2 um source on an M9 strap
set source_size 2.0
set channel [open $results/bumps.toml]
set net ""
set sources [dict create VDD {} VSS {}]
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    continue
  }
  if {[regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
    dict lappend sources $net [list $x $y]
  }
}
close $channel

set report [open $results/reports/$stage.ir w]
puts $report [format "%-4s %8s %10s %10s %8s" net sources worst_mv average_mv drop_pct]
set worst_lines {}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set file $results/reports/$stage.$net.vsrc
  set vsrc [open $file w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" {*}$point $source_size $volts]
  }
  close $vsrc
  set voltages $results/reports/$stage.$net.voltage.csv
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $file -voltage_file $voltages
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)} $text -> worst]
      || ![regexp {Average IR drop\s*:\s+([-0-9.eE]+)} $text -> average]} {
    flow_fault "no drop figures for $net in the analysis"
    continue
  }
  puts $report [format "%-4s %8d %10.2f %10.2f %8.2f" $net [llength [dict get $sources $net]] \
    [expr {$worst * 1000}] [expr {$average * 1000}] [expr {100 * $worst / $supply}]]

  # worst macros and cells of the net, one row each
  set drops [dict create]
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      flow_fault "$voltages: line '$line' not understood"
      break
    }
    set drop [expr {abs($voltage - $volts) * 1000}]
    set name [string map {\\ {}} $name]
    if {![dict exists $drops $name] || [lindex [dict get $drops $name] 3] < $drop} {
      dict set drops $name [list $name $x $y $drop]
    }
  }
  close $channel
  foreach row [lrange [lsort -real -decreasing -index 3 [dict values $drops]] 0 7] {
    lappend worst_lines [format "%-4s %8.2f  %-36s %8.1f %8.1f" $net [lindex $row 3] {*}[lrange $row 0 2]]
  }
}
puts $report [format "supply %.3f V, %.1f mW placed, %.1f mW of unplaced cells left out" $supply \
  [expr {$placed_w * 1000}] [expr {$unplaced_w * 1000}]]
puts $report "power of $matched instances from $power_table, $missing not in it"
puts $report [format "partitions %.2f mW each" $::env(PORT_POWER_MW)]
puts $report [format "%-10s %10s %10s" group power_mw current_ma]
foreach group [lsort [dict keys $group_w]] {
  set watts [dict get $group_w $group]
  puts $report [format "%-10s %10.2f %10.2f" $group [expr {$watts * 1000}] [expr {$watts / $supply * 1000}]]
}
puts $report [format "%-4s %8s  %-36s %8s %8s" net drop_mv instance x_um y_um]
puts $report [join $worst_lines \n]
close $report
end_checks ir

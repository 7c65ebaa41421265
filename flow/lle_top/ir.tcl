set view_corners TT
source flow/lle_top/setup.tcl

read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc_checked constraints/lle_top.full.sdc
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the analysis:
# the extraction rules' values per micron.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro currents: 2 mW for each register file, as the specification gives for IR analysis, and
# each partition's power from its own sign-off run
if {![info exists ::env(PORT_POWER_MW)] || ![string is double -strict $::env(PORT_POWER_MW)]} {
  error "PORT_POWER_MW is not set: the partition's sign-off run gives it"
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
    incr macro_count
  } elseif {$master eq "lle_port"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(PORT_POWER_MW) * 1e-3}]
    incr macro_count
  }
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

set report [open $results/reports/final.ir w]
puts $report [format "%-4s %8s %10s %10s %8s" net sources worst_mv average_mv drop_pct]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set file $results/reports/final.$net.vsrc
  set vsrc [open $file w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" {*}$point $source_size $volts]
  }
  close $vsrc
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $file -voltage_file $results/reports/final.$net.voltage.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)} $text -> worst]
      || ![regexp {Average IR drop\s*:\s+([-0-9.eE]+)} $text -> average]} {
    flow_fault "no drop figures for $net in the analysis"
    continue
  }
  puts $report [format "%-4s %8d %10.2f %10.2f %8.2f" $net [llength [dict get $sources $net]] \
    [expr {$worst * 1000}] [expr {$average * 1000}] [expr {100 * $worst / $supply}]]
}
puts $report [format "supply %.3f V, %.2f mW in each partition" $supply $::env(PORT_POWER_MW)]
close $report
end_checks ir

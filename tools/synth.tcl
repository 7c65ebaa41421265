source flow/lib/asap7.tcl

set top $::env(DESIGN_TOP)
set results $::env(RESULTS_DIR)
file mkdir $results

set_thread_count $::env(THREADS)

# libraries, the macros' views last
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
read_liberty [concat [kit_liberty SS] $macro_libs]
read_lef [concat [list $tech_lef] $cell_lefs $macro_lefs]

# bar cells that no LEF draws
set drawn {}
foreach lef [concat $cell_lefs $macro_lefs] {
  set channel [open $lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      dict set drawn $name 1
    }
  }
  close $channel
}
set undrawn {}
foreach cell [get_lib_cells *] {
  if {![dict exists $drawn [get_name $cell]]} {
    lappend undrawn [get_name $cell]
  }
}
puts "cells without a layout: [llength $undrawn] $undrawn"
set_dont_use -quiet [concat $dont_use_cells $undrawn]

# design
set parameters {}
foreach assignment $::env(RTL_PARAMS) {
  lappend parameters -parameter $assignment
}
# modules left as black boxes, so that a level's own logic can be sized without its units
set boxes {}
if {[info exists ::env(RTL_BLACKBOXES)]} {
  foreach module $::env(RTL_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$parameters {*}$boxes $::env(RTL_FILES)

# the levels have no memory macros of their own inference, so arrays become flops
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)

# registers stay one for one with the RTL, for the sign-off's register match
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

# the constraints source the sign-off's port budget procedures
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# The inner stages guide the equivalence check, which finds no relation between the
# registers without them. They leave the netlist unchanged.
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results > $results/synth.report
report_cell_usage -flat > $results/synth.cells
report_checks -path_count 20 > $results/synth.timing
write_netlist $results/synth.v
# the netlist of a level with boxed units cannot be read back, so its counts come from the report
set count_source $results/synth.cell_counts
if {[llength $boxes] > 0} {
  set count_source $results/synth.cells
} else {
  write_cell_counts -netlist $results/synth.v -top $top $results/synth.cell_counts
}

# first counts: cells, flops and threshold flavors
set counts [dict create cells 0 area 0.0 flops 0 flop_area 0.0 scan_twins 0 ties 0]
set channel [open $count_source]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_([A-Z]+))$} $line -> number area cell flavor]} {
    continue
  }
  dict incr counts cells $number
  dict set counts area [expr {[dict get $counts area] + $area}]
  dict incr counts flavor_$flavor $number
  if {[string match DFF* $cell] || [string match SDF* $cell]} {
    dict incr counts flops $number
    dict set counts flop_area [expr {[dict get $counts flop_area] + $area}]
  }
  if {[scan_twin $cell] ne ""} {
    dict incr counts scan_twins $number
  }
  if {[string match TIE* $cell]} {
    dict incr counts ties $number
  }
}
close $channel
set channel [open $results/synth.counts w]
puts $channel "design $top $::env(RTL_PARAMS)"
dict for {key value} $counts {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts $channel "$key $value"
}
close $channel

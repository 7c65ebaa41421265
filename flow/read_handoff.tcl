source flow/lib/flow.tcl
source flow/lib/checks.tcl

set design [flow_setting DESIGN lle_port]
set handoff [flow_setting HANDOFF_DIR build/$design/handoff]
set macro_lefs [flow_setting MACRO_LEFS ""]
set macro_libs [flow_setting MACRO_LIBS ""]
set corners [flow_setting CORNER_NAMES "slow typical fast"]
set modes [flow_setting MODES "full half shift"]

proc check_names {what expected names} {
  set missing [lmap name $expected {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    flow_fault "$what: [llength $missing] of the netlist's ports missing ([lrange $missing 0 2]),\
      [llength $extra] pins not in it ([lrange $extra 0 2])"
  } else {
    puts "$what: the netlist's [llength $expected] ports"
  }
}

# the netlist on the kit's and the macros' views
read_views SS $macro_lefs $macro_libs
read_verilog $handoff/$design.v
link_design $design
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]

# the abstract, its signal pins against the ports
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  flow_fault "$design.lef has no macro $design"
} else {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  check_names $design.lef $ports $pins
}

# each corner's timing view, its pins against the ports, and its parasitics read onto the
# netlist; the annotation report is printed for the log and not checked
foreach name $corners {
  read_liberty $handoff/$design.$name.lib
  set cell [get_lib_cells -quiet ${design}_$name/$design]
  if {[llength $cell] != 1} {
    flow_fault "$design.$name.lib has no cell $design"
  } else {
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set pin_name [get_property $pin name]
      if {![string match {*\[*\]} $pin_name] && [llength [get_lib_pins -quiet ${design}_$name/$design/$pin_name\[*\]]] > 0} {
        continue
      }
      lappend pins $pin_name
    }
    check_names $design.$name.lib $ports $pins
  }
  read_spef $handoff/$design.$name.spef
}
report_parasitic_annotation

# each mode's constraints, every name in them found in the netlist
foreach mode $modes {
  read_sdc_checked $handoff/$design.$mode.sdc
}
end_checks "read back $design"

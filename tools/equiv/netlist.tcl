source flow/lib/asap7.tcl

read_db $::env(ODB_FILE)

# taps hold supply pins alone and have no timing view
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_FILE)

# functional copy: the scan outputs become internal nets
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {[lsearch -exact $::env(SCAN_OUTPUTS) $port] >= 0} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no port bits of $::env(SCAN_OUTPUTS) in the design"
}
puts "functional netlist: $removed scan output bits removed"
write_verilog -remove_cells [list $tap_cell] $::env(FUNCTIONAL_NETLIST_FILE)

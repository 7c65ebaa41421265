# netlist and parasitics of one level's database, for the target scripts
source flow/lib/flow.tcl
source scripts/targets_lib.tcl

set level [target_setting LEVEL lle_port]
set database [target_setting DATABASE build/$level/placed.odb]
set out [target_setting TARGETS_DIR build/targets]
if {$level ni {lle_port lle_top}} {
  error "no level $level, only lle_port and lle_top"
}
file mkdir $out

source flow/$level/setup.tcl
read_db [need_file $database database]
source $platform_dir/setRC.tcl

# Routed wires are extracted, a placement is estimated. The kit has one set of extraction
# rules, so the slow and fast corners share the file.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$level.spef
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
}
write_verilog $out/$level.v
puts "$level: [expr {$routed ? {extracted} : {estimated}}] parasitics of $database in $out/$level.spef"

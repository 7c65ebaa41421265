# opens, dead ends and rings in the routed metal
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  flow_fault "$wiring_faults wiring faults after routing"
}

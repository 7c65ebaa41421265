# Buffers of the given master put in one by one just ahead of an output port's
# own buffer, each on that buffer's place for the legalizer to spread. They are
# held, since a later repair may resize or remove cells put in by hand, and the
# flow's own mode does not time the paths that need them.
proc pad_output {port master count} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pad_output: no port $port"
  }
  set iterms [[$bterm getNet] getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![is_buffer $buffer]} {
    error "pad_output: $port has no buffer of its own"
  }
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$buffer getName]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$buffer getLocation] x y
  set name [string map {[ _ ] ""} $port]_hold
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $input] -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $cell
    lappend cells [get_name $cell]
  }
  return $cells
}

# Buffers of the given master put in one by one ahead of a register's data pin,
# on the register's place, held as the output pads are.
proc pad_input_end {pin master count} {
  set load [get_pins $pin]
  if {[llength $load] != 1} {
    error "pad_input_end: no pin $pin"
  }
  lassign [[sta::sta_to_db_inst [get_property $load instance]] getLocation] x y
  set name [string map {[ _ ] "" / _ . _ $ ""} $pin]_hold
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [insert_buffer -buffer_cell $master -load_pins $load -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $cell
    lappend cells [get_name $cell]
  }
  return $cells
}

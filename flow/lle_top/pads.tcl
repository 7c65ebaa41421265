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

# The partition input pins that a top input port reaches through buffers alone.
proc partition_inputs_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "partition_inputs_of_port: no port $port"
  }
  set pins {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Buffers of the given master put in one by one ahead of a partition's input
# pin, on the pin's place for the legalizer to spread, held as the other pads.
proc pad_partition_input {pin master count} {
  set load [get_pins $pin]
  if {[llength $load] != 1} {
    error "pad_partition_input: no pin $pin"
  }
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
  if {!$found} {
    error "pad_partition_input: $pin has no shape"
  }
  set name [string map {[ _ ] "" / _} $pin]_hold
  set cells {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [insert_buffer -buffer_cell $master -load_pins $load -location [list [um $x] [um $y]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $cell
    lappend cells [get_name $cell]
  }
  return $cells
}

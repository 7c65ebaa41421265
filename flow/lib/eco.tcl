# master, place and placement status of every cell but the fillers
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

# the pins on each signal net
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set states [$net getName] [net_pins $net]
  }
  return $states
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# cells that are new, or have another master or place than before
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] old_master x y orient
    if {$old_master ne $master || [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells that the repair left alone are locked while the new ones are legalized, so
# that only the new and resized cells move.
proc lock_cells_except {changed} {
  set keep [dict create]
  foreach inst $changed {
    dict set keep [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] end]
    }
  }
}

# signal nets whose pins changed, and those of every changed cell
proc touched_nets {before changed} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set nets {}
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

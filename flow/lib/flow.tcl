source flow/lib/asap7.tcl
source flow/lib/reports.tcl

# kit views for one corner, then the level's macros
proc read_views {corner {macro_lefs {}} {macro_libs {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_liberty $corner] $macro_libs] {
    read_liberty $lib
  }
}

# kit views for several corners in one session, the first the default scene
proc read_corner_views {corners {macro_lefs {}} {macro_libs {}}} {
  global tech_lef cell_lefs
  if {[llength $corners] == 1} {
    read_views [lindex $corners 0] $macro_lefs $macro_libs
    return
  }
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [kit_liberty $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# optional tool hook: tools/hooks/NAME.tcl through FLOW_HOOKS
proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
      puts "hook $file"
      uplevel #0 [list source $file]
    }
  }
}

proc save_stage {results name} {
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# setup (max) or hold (min) slack of each clock, worst and total over its path ends,
# over every corner or at the one named
proc report_clock_slack {file {delay max} {corner ""}} {
  set scope {}
  if {$corner ne ""} {
    set scope [list -scenes $corner]
  }
  set channel [open $file w]
  puts $channel [format "%-12s %10s %12s %8s %8s" clock wns_ps tns_ps failing ends]
  # the bounded crossings and inputs, and the resets, form groups of their own
  foreach clock [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}] {
    set worst ""
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_group [list $clock] -path_delay $delay {*}$scope \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq "" && $clock in {{path delay} asynchronous}} {
      continue
    }
    if {$worst ne ""} {
      set worst [format %.1f $worst]
    }
    puts $channel [format "%-12s %10s %12.1f %8d %8d" [string map {" " _} $clock] $worst $total \
      $failing [llength $paths]]
  }
  close $channel
}

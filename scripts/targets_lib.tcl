source flow/lib/asap7.tcl

set target_corners {slow SS typical TT fast FF}
set target_ports {0 1 2 3}
set target_failures {}

proc target_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc target_fault {text} {
  global target_failures
  lappend target_failures $text
}

proc need_file {file what} {
  if {![file readable $file]} {
    error "$what $file cannot be read"
  }
  return $file
}

# mode file of a level, from a pattern with MODE in it
proc mode_sdc {pattern mode} {
  return [need_file [string map [list MODE $mode] $pattern] "constraints for $mode"]
}

# Every flavor is read, not only the flow's, so that a netlist with SLVT cells still links.
proc read_corner_liberty {corner {macro_libs {}}} {
  global target_corners vt_flavors platform_dir
  if {![dict exists $target_corners $corner]} {
    error "no corner $corner, only [dict keys $target_corners]"
  }
  set saved $vt_flavors
  set vt_flavors {RVT LVT SLVT}
  set files [kit_liberty [dict get $target_corners $corner]]
  set vt_flavors $saved
  # the register files have only a typical view, derated by their own constraint
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  foreach file [concat $files $macro_libs] {
    read_liberty [need_file $file Liberty]
  }
}

# a level alone, or the top with each partition's netlist and parasitics under its instance
proc link_netlists {level netlists spefs} {
  global target_ports
  foreach netlist $netlists {
    read_verilog [need_file $netlist netlist]
  }
  if {[link_design $level] != 1} {
    error "$level does not link"
  }
  set top_spef [lindex $spefs 0]
  read_spef [need_file $top_spef parasitics]
  if {[llength $spefs] > 1} {
    foreach port $target_ports {
      if {[llength [get_cells -quiet u_port$port]] != 1} {
        error "no partition instance u_port$port"
      }
      read_spef -path u_port$port [need_file [lindex $spefs 1] parasitics]
    }
  }
}

proc relink {level spefs} {
  global target_ports
  if {[link_design $level] != 1} {
    error "$level does not link"
  }
  read_spef [lindex $spefs 0]
  if {[llength $spefs] > 1} {
    foreach port $target_ports {
      read_spef -path u_port$port [lindex $spefs 1]
    }
  }
}

proc read_constraints {files} {
  foreach file $files {
    if {[catch {read_sdc $file} message]} {
      error "constraints $file: $message"
    }
  }
}

proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

# the last line of a script: exit status 1 if anything missed or could not be measured
proc end_targets {name} {
  global target_failures
  if {[llength $target_failures] > 0} {
    puts "$name: [llength $target_failures] failed"
    exit 1
  }
  puts "$name: all targets met"
  exit 0
}

# runs the body of a script, so that an error of a command fails the script
proc run_targets {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "error: $message"
    target_fault $message
    puts "FAIL $name: could not be measured"
  }
  end_targets $name
}

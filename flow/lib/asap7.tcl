set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/lib

# threshold flavors, the first gives the flops, ties and taps
set vt_flavors {RVT LVT}
if {[info exists ::env(VT_FLAVORS)] && $::env(VT_FLAVORS) ne ""} {
  set vt_flavors $::env(VT_FLAVORS)
}
set vt_suffix [dict create RVT R LVT L SLVT SL]
set cell_suffix _ASAP7_75t_[dict get $vt_suffix [lindex $vt_flavors 0]]
# clock buffers of the fastest flavor in use
set clock_suffix _ASAP7_75t_[dict get $vt_suffix [lindex $vt_flavors end]]

# layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# timing views, unzipped copies made by the Makefile
proc kit_liberty {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
      if {![file exists $file]} {
        error "kit Liberty $file missing"
      }
      lappend files $file
    }
  }
  return $files
}

# DFFHQx4 has no scan twin, the platform bars the xp and x1p sizes to ease
# routing, and scan flops and clock gates come only from the scan swap and the RTL
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

set tie_high_cell [list TIEHIx1$cell_suffix H]
set tie_low_cell [list TIELOx1$cell_suffix L]
set tap_cell TAPCELL$cell_suffix
# fillers of every flavor in use, since each fills only beside cells of its own implant
set filler_cells {}
foreach vt $vt_flavors {
  foreach size {FILLER FILLERxp5} {
    lappend filler_cells ${size}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}
set site asap7sc7p5t
# scan twin of a plain rising-edge flop: same D, CLK and QN pins, plus SE and SI
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    return SDFHx$size$suffix
  }
  return ""
}

# The router's trials, for the layout scripts' guarded passes: a pass is taken
# back, wires and all, where it leaves the route worse.
proc route_trial_begin {} {
  begin_trial
}

proc route_trial_end {how} {
  if {$how eq "undo"} {
    end_trial -undo
  } else {
    end_trial -keep
  }
}

# The top's detailed routes, in the route stage and the ECO, may slide wires off
# the tracks and move tracks to the pins. On the same global route the first
# call then left 3 violations against 27, and the route and the ECO's route
# closed where the pins before the register files' edges had stayed walled in.
lappend route_options -spread_off_track

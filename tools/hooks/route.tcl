# the router stops after this many seconds with violations left, so a stuck route ends the stage
set route_options {-droute_time_limit 3600}

# the placer's seed, pinned so that runs repeat
set placer_options {-random_seed 1}

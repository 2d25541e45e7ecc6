# Placement seed

# Draw global placement from the run's seed
set ::global_placement_options [list -random_seed $::env(SEED)]

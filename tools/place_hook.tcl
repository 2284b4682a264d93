# laypnr's global placement draws its random choices from a seed of its own (-random_seed), 1 unless given
set placement_options [list -random_seed $::env(PNR_SEED)]

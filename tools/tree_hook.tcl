# laypnr's estimates follow the extraction rules once it has read them, also after setRC.tcl is sourced again, so
# that the clock tree is built and balanced on the wire values that extraction will give
set_extraction_rules_file -flow $::platform/rcx_patterns.rules

# laypnr's tree builder takes the skew limit and the slew to aim at as options of its own, and under -no_timing it
# builds for skew alone, without looking at the data paths
proc build_clock_trees {cluster_size skew slew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $skew -max_slew $slew -no_timing
}

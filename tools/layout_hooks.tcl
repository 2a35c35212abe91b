# laypnr's own commands and options, which the layout scripts call by these procs

# laypnr's repair also buffers nets against crosstalk, which no limit of the
# design asks for. The setting is kept in the database.
proc hold_off_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# laypnr's tree builder takes a skew bound, which it spends on nothing else,
# the cell that drives each cluster of sinks, and the slew that its leaves
# aim at (by default one from the libraries' pace)
proc build_clock_trees {cluster_size max_skew ndr leaf_cell leaf_slew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr $ndr \
    -sink_clustering_buffer $leaf_cell -max_slew $leaf_slew
}

# Nets of ports under case analysis (scan_en, test_mode) get a buffer tree
# only with -case_ports.
proc repair_limits {} {
  repair_design -case_ports
}

# The router's check of a routed design, without routing
proc check_routing {file bottom_layer top_layer} {
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file normalize $file]
}

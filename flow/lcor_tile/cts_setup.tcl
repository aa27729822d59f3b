# =============================================================================
# cts_setup.tcl : clock root, gate flavour and tree builder settings
# =============================================================================

source flow/lcor_tile/setup.tcl

# The tree builder sizes its buffers against the clock wire model.
set_wire_rc -clock -layer $tile::clock_layer

clock_gates_to_flavour $tile::clock_gate_flavour
build_clock_root clk $tile::clock_root_buffer $tile::clock_branch_buffer $tile::clock_near_gates

# The tree builder builds only the branches below the top level, which it
# would otherwise buffer again and pad with delay chains to balance the
# gated branches against the ungated one.
set branch_nets [clock_branch_nets [clock_branch_roots clk]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                       -sink_clustering_size $tile::clock_cluster_size \
                       -sink_clustering_max_diameter $tile::clock_cluster_um \
                       -buf_list $tile::clock_tree_buffer \
                       -clk_nets [join $branch_nets " "]]

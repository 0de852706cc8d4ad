# ============================================================================
# layout_hooks.tcl
# Layout steps that need the layout tool's own commands
# ============================================================================

# ---------------------------------------------------------------- net layers
# Route the given nets on one layer only (the clock spine up the west column).
proc keep_nets_on_layer {layer nets} {
  set_net_routing -layers $layer $nets
}

# ---------------------------------------------------------------- global placement
# Timing-driven global placement at the given target density, with the
# given seed for the placer's random choices, so that a run repeats.
proc place_cells_global {density seed} {
  global_placement -timing_driven -density $density -random_seed $seed
}

# ---------------------------------------------------------------- abstract
# LEF abstract of a hardened block. The shapes within the given distance
# (um) of the outline are kept as they are, and the rest of each layer in
# use is closed.
proc write_block_abstract {edge file} {
  write_abstract_lef -edge_detail $edge $file
}

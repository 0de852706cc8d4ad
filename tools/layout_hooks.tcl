# ============================================================================
# layout_hooks.tcl
# Layout steps that need the layout tool's own commands
# ============================================================================

# ---------------------------------------------------------------- net layers
# Route the given nets on one layer only (the clock spine up the west column).
proc keep_nets_on_layer {layer nets} {
  set_net_routing -layers $layer $nets
}

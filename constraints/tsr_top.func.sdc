# ============================================================================
# tsr_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

set test_inputs 0

source [file dirname [info script]]/tsr_top.sdc

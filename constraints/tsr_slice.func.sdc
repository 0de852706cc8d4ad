# ============================================================================
# tsr_slice.func.sdc
# Slice constraints, functional mode
# ============================================================================

set test_inputs 0

source [file dirname [info script]]/tsr_slice.sdc

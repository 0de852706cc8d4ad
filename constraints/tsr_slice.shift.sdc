# ============================================================================
# tsr_slice.shift.sdc
# Slice constraints, scan shift at 100 MHz
# ============================================================================

set core_period 10000
set test_inputs 1

source [file dirname [info script]]/tsr_slice.sdc

# ============================================================================
# tsr_top.shift.sdc
# Top-level constraints, scan shift at 100 MHz
# ============================================================================

set core_period   10000
set fabric_period 10000
set test_inputs   1

source [file dirname [info script]]/tsr_top.sdc

# ============================================================================
# tools.mk
# Tool commands and their options
# ============================================================================

# ------------------------------------------------------------------ synthesis
SYNTH_THREADS ?= $(THREADS)
RUN_SYNTH      = gatesyn tools/synth.tcl

# ------------------------------------------------------------------ layout
RUN_LAYOUT     = laypnr -exit -no_init -no_splash -threads $(THREADS)

# ------------------------------------------------------------------ equivalence
RUN_EQUIV      = eqcheck --config

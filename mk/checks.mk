# ============================================================================
# checks.mk
# The project's own checks and the CI target
# ============================================================================

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS     := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_LEF)/fakeram7_64x256.lef

CHAINS_tsr_slice := 8
CHAINS_tsr_top   := 12
LEFS_tsr_slice   := $(KIT_LEFS)
LEFS_tsr_top     := $(KIT_LEFS) $(BUILD)/tsr_slice/views/tsr_slice.lef

.PHONY: ci docs check-floorplan-selftest

ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash checks/ci.sh

# ---------------------------------------------------------------- documents
docs:
	@for file in doc/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

# ---------------------------------------------------------------- floorplan and scan targets
check-floorplan-%: $(BUILD)/%/5_place.def FORCE
	python3 checks/floorplan_check.py --level $* --def $< --netlist $(BUILD)/$*/1_synth.v \
	  --settings flow/settings/$*.tcl $(addprefix --lef ,$(LEFS_$*)) --chains $(CHAINS_$*)

# A pin moved to the east edge and an SRAM turned upright must both fail.
check-floorplan-selftest: $(BUILD)/tsr_slice/5_place.def
	@mkdir -p $(BUILD)/selftest
	python3 checks/selftest_floorplan.py $< $(BUILD)/selftest/bad_floorplan.def
	! python3 checks/floorplan_check.py --level tsr_slice --def $(BUILD)/selftest/bad_floorplan.def \
	  --netlist $(BUILD)/tsr_slice/1_synth.v --settings flow/settings/tsr_slice.tcl \
	  $(addprefix --lef ,$(LEFS_tsr_slice)) --chains $(CHAINS_tsr_slice) > $(BUILD)/selftest/bad_floorplan.log
	grep -q "FAIL every pin on its edge" $(BUILD)/selftest/bad_floorplan.log
	grep -q "FAIL two mirrored" $(BUILD)/selftest/bad_floorplan.log
	@echo "floorplan check fails on a bad floorplan, as it must"

# ============================================================================
# flow.mk
# Synthesis and layout stages of both levels
# ============================================================================

LEVELS      := tsr_slice tsr_top
STAGES      := synth floorplan pdn scan place cts

COMMON_RTL  := rtl/common/tsr_pkg.sv $(filter-out rtl/common/tsr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL     := $(COMMON_RTL) rtl/slice/tsr_slice.sv $(sort $(wildcard rtl/top/*.sv))

RTL_tsr_slice       := $(SLICE_RTL)
RTL_tsr_top         := $(TOP_RTL)
BLACKBOX_tsr_slice  :=
BLACKBOX_tsr_top    := tsr_slice

# ---------------------------------------------------------------- checksum stamps
# A stage is redone when the content of its inputs changes. Each stamp is
# rewritten only when the checksums differ, so its date moves only then.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- stage inputs
FLOW_COMMON = flow/common.tcl flow/settings/$*.tcl constraints/$*.sdc constraints/*.sdc

$(BUILD)/%/1_synth.stamp: FORCE
	$(call update_stamp,$(RTL_$*) tools/synth.tcl constraints/$*.sdc)

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call update_stamp,$< flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call update_stamp,$< flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/%/4_scan.stamp: $(BUILD)/%/3_pdn.odb FORCE
	$(call update_stamp,$< flow/scan_swap.tcl $(FLOW_COMMON))

$(BUILD)/%/5_place.stamp: $(BUILD)/%/4_scan.odb FORCE
	$(call update_stamp,$< flow/place.tcl flow/bus_cells.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

$(BUILD)/%/6_cts.stamp: $(BUILD)/%/5_place.odb FORCE
	$(call update_stamp,$< flow/cts.tcl $(FLOW_COMMON))

# ---------------------------------------------------------------- stages
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	SYNTH_TOP=$* SYNTH_SOURCES="$(RTL_$*)" SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	SYNTH_SDC=constraints/$*.sdc SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	THREADS=$(SYNTH_THREADS) $(RUN_SYNTH) 2>&1 | tee $(@D)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/pdn.tcl 2>&1 | tee $(@D)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(@D)/logs/4_scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_place.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/logs/5_place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/5_place.def: $(BUILD)/%/5_place.odb
	@test -f $@

$(BUILD)/%/6_cts.odb: $(BUILD)/%/6_cts.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/logs/6_cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/6_cts.def: $(BUILD)/%/6_cts.odb
	@test -f $@

# ---------------------------------------------------------------- trial route
# The bus nets alone over the SRAM row, before the outline is frozen
$(BUILD)/%/trial_bus_route.log: $(BUILD)/%/3_pdn.odb flow/trial_bus_route.tcl flow/bus_cells.tcl
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/trial_bus_route.tcl 2>&1 | tee $@.new; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

.PHONY: trial-bus-route
trial-bus-route: $(BUILD)/tsr_slice/trial_bus_route.log

.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_scan.odb \
           $(BUILD)/%/5_place.odb $(BUILD)/%/1_synth.stamp $(BUILD)/%/2_floorplan.stamp \
           $(BUILD)/%/3_pdn.stamp $(BUILD)/%/4_scan.stamp $(BUILD)/%/5_place.stamp \
           $(BUILD)/%/6_cts.odb $(BUILD)/%/6_cts.stamp

# ---------------------------------------------------------------- targets
.PHONY: synth floorplan pdn scan place cts $(foreach s,$(STAGES),$(addsuffix -$(s),$(LEVELS)))

synth:     $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
floorplan: $(BUILD)/tsr_slice/2_floorplan.odb
pdn:       $(BUILD)/tsr_slice/3_pdn.odb
scan:      $(BUILD)/tsr_slice/4_scan.odb
place:     $(BUILD)/tsr_slice/5_place.def
cts:       $(BUILD)/tsr_slice/6_cts.def

$(addsuffix -synth,$(LEVELS)):     %-synth:     $(BUILD)/%/1_synth.v
$(addsuffix -floorplan,$(LEVELS)): %-floorplan: $(BUILD)/%/2_floorplan.odb
$(addsuffix -pdn,$(LEVELS)):       %-pdn:       $(BUILD)/%/3_pdn.odb
$(addsuffix -scan,$(LEVELS)):      %-scan:      $(BUILD)/%/4_scan.odb
$(addsuffix -place,$(LEVELS)):     %-place:     $(BUILD)/%/5_place.def
$(addsuffix -cts,$(LEVELS)):       %-cts:       $(BUILD)/%/6_cts.def

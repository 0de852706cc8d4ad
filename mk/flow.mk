# ============================================================================
# flow.mk
# Synthesis and layout stages of both levels
# ============================================================================

LEVELS      := tsr_slice tsr_top
STAGES      := synth floorplan pdn scan place cts groute route final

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
FLOW_COMMON = flow/common.tcl flow/settings/$*.tcl constraints/$*.sdc constraints/$*.*.sdc tools/layout_hooks.tcl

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

$(BUILD)/%/7_groute.stamp: $(BUILD)/%/6_cts.odb FORCE
	$(call update_stamp,$< flow/groute.tcl $(FLOW_COMMON))

$(BUILD)/%/8_route.stamp: $(BUILD)/%/7_groute.odb FORCE
	$(call update_stamp,$< flow/route.tcl $(FLOW_COMMON))

$(BUILD)/%/9_final.stamp: $(BUILD)/%/8_route.odb FORCE
	$(call update_stamp,$< flow/eco_find.tcl flow/final.tcl flow/final_parasitics.tcl flow/final_timing.tcl $(FLOW_COMMON))

$(BUILD)/%/final_gds.stamp: $(BUILD)/%/final.def FORCE
	$(call update_stamp,$< flow/gds.py)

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

$(BUILD)/%/7_groute.odb: $(BUILD)/%/7_groute.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/groute.tcl 2>&1 | tee $(@D)/logs/7_groute.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/7_groute.def: $(BUILD)/%/7_groute.odb
	@test -f $@

$(BUILD)/%/8_route.odb: $(BUILD)/%/8_route.stamp
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/logs/8_route.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/8_route.def: $(BUILD)/%/8_route.odb
	@test -f $@

# The final stage writes final.odb, final.def and final.v. The parasitics are
# then extracted from the DEF by OpenROAD's extractor, which sign-off runs too,
# and the slack is timed at each corner in a session of its own.
FINAL_CORNERS := slow fast
RUN_EXTRACT    = openroad -exit -no_init -no_splash -threads $(THREADS)

# The timing reports that are held against sign-off (the flow gate, the 20
# worst endpoints and the view-based session of flat timing) run in
# OpenROAD's timer, in which the SDC's port-budget helper takes the mean
# clock arrival as sign-off does. The flat session reads the constraints as
# the view-based session resolved them.
RUN_TIMING     = openroad -exit -no_init -no_splash -threads $(THREADS)

$(BUILD)/%/final.odb: $(BUILD)/%/9_final.stamp
	LEVEL=$* LEVEL_DIR=$(@D) EXTRACT_COMMAND="$(RUN_EXTRACT)" $(RUN_LAYOUT) flow/eco_find.tcl 2>&1 | tee $(@D)/logs/9_eco.log; test $${PIPESTATUS[0]} -eq 0
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_LAYOUT) flow/final.tcl 2>&1 | tee $(@D)/logs/9_final.log; test $${PIPESTATUS[0]} -eq 0
	LEVEL=$* LEVEL_DIR=$(@D) $(RUN_EXTRACT) flow/final_parasitics.tcl > $(@D)/logs/9_parasitics.log 2>&1 \
	  || { tail -20 $(@D)/logs/9_parasitics.log; exit 1; }
	for corner in $(FINAL_CORNERS); do \
	  LEVEL=$* LEVEL_DIR=$(@D) CORNER=$$corner $(RUN_LAYOUT) flow/final_timing.tcl > $(@D)/logs/9_final_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/logs/9_final_$$corner.log; exit 1; }; \
	  tail -4 $(@D)/logs/9_final_$$corner.log; \
	done

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# ---------------------------------------------------------------- layout stream
# The cells' layouts are merged into the routed DEF. The SRAM has no
# layout in the platform and stays an empty cell.
$(BUILD)/%/final.gds: $(BUILD)/%/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(@D)/final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd settings=flow/settings/$*.tcl \
	  2>&1 | tee $(@D)/logs/9_gds.log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- equivalence
# The last stage reached is the last database of the chain that is not
# older than the one before it. Its netlist is proved against the RTL with
# scan held off.
LIB_DIR          := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS        := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    $(LIB_DIR)/fakeram7_64x256.lib
NETLIST_STAGES   := 5_place 6_cts 7_groute 8_route final
CLOCKS_tsr_slice := core_clk
CLOCKS_tsr_top   := core_clk fab_clk

.PHONY: $(addprefix equiv-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: FORCE
	@mkdir -p $(BUILD)/$*/equiv
	@stage=""; previous=""; \
	for name in $(NETLIST_STAGES); do \
	  database=$(BUILD)/$*/$$name.odb; \
	  if [ ! -f $$database ] || { [ -n "$$previous" ] && [ $$database -ot $$previous ]; }; then break; fi; \
	  stage=$$name; previous=$$database; \
	done; \
	test -n "$$stage" || { echo "equivalence $*: no placed database"; exit 1; }; \
	echo "equivalence $*: netlist of $$stage"; \
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* NETLIST_STAGE=$$stage NETLIST_OUT=$(BUILD)/$*/equiv/netlist.v \
	  $(RUN_LAYOUT) flow/netlist.tcl > $(BUILD)/$*/equiv/netlist.log 2>&1 || { tail -20 $(BUILD)/$*/equiv/netlist.log; exit 1; }
	$(call equiv_check,$*,$(BUILD)/$*/equiv,$(RTL_$*),$(BLACKBOX_$*),$(CLOCKS_$*),$(SLOW_LIBS))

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
           $(BUILD)/%/6_cts.odb $(BUILD)/%/6_cts.stamp \
           $(BUILD)/%/7_groute.odb $(BUILD)/%/7_groute.stamp $(BUILD)/%/8_route.odb $(BUILD)/%/8_route.stamp \
           $(BUILD)/%/final.odb $(BUILD)/%/9_final.stamp $(BUILD)/%/final.gds $(BUILD)/%/final_gds.stamp

# ---------------------------------------------------------------- targets
.PHONY: synth floorplan pdn scan place cts groute route final $(foreach s,$(STAGES),$(addsuffix -$(s),$(LEVELS)))

synth:     $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
floorplan: $(BUILD)/tsr_slice/2_floorplan.odb
pdn:       $(BUILD)/tsr_slice/3_pdn.odb
scan:      $(BUILD)/tsr_slice/4_scan.odb
place:     $(BUILD)/tsr_slice/5_place.def
cts:       $(BUILD)/tsr_slice/6_cts.def
groute:    $(BUILD)/tsr_slice/7_groute.def
route:     $(BUILD)/tsr_slice/8_route.def
final:     $(BUILD)/tsr_slice/final.def $(BUILD)/tsr_slice/final.gds

$(addsuffix -synth,$(LEVELS)):     %-synth:     $(BUILD)/%/1_synth.v
$(addsuffix -floorplan,$(LEVELS)): %-floorplan: $(BUILD)/%/2_floorplan.odb
$(addsuffix -pdn,$(LEVELS)):       %-pdn:       $(BUILD)/%/3_pdn.odb
$(addsuffix -scan,$(LEVELS)):      %-scan:      $(BUILD)/%/4_scan.odb
$(addsuffix -place,$(LEVELS)):     %-place:     $(BUILD)/%/5_place.def
$(addsuffix -cts,$(LEVELS)):       %-cts:       $(BUILD)/%/6_cts.def
$(addsuffix -groute,$(LEVELS)):    %-groute:    $(BUILD)/%/7_groute.def
$(addsuffix -route,$(LEVELS)):     %-route:     $(BUILD)/%/8_route.def
$(addsuffix -final,$(LEVELS)):     %-final:     $(BUILD)/%/final.def $(BUILD)/%/final.gds

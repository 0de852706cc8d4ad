# ============================================================================
# handoff.mk
# Hand-off views of both levels
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
SLICE_HANDOFF   := $(HANDOFF)/tsr_slice
SLICE_WORK      := $(BUILD)/tsr_slice/handoff

# The hand-off reads the databases that the flow left and never starts a
# layout stage, so no rule names a flow product as a prerequisite and every
# view is written afresh. A missing database fails.
handoff_inputs = @for file in $(addprefix $(BUILD)/$(1)/,final.odb final.v final.spef final.gds); do \
                   test -f $$file || { echo "FAIL missing $$file"; exit 1; }; done

# $(call handoff_layout,LEVEL,STEP,SETTING,LOG)
define handoff_layout
@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff $(BUILD)/$(1)/logs
HANDOFF_STEP=$(2) $(3) LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SLICE_VIEWS=$(SLICE_HANDOFF) \
HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(BUILD)/$(1)/handoff \
$(RUN_LAYOUT) flow/handoff.tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(4).log; test $${PIPESTATUS[0]} -eq 0
endef

HANDOFF_NEEDS_tsr_slice :=
HANDOFF_NEEDS_tsr_top   := $(SLICE_HANDOFF)/tsr_slice_SS.lib $(SLICE_HANDOFF)/tsr_slice_FF.lib

# ---------------------------------------------------------------- slice views
# The slice's abstract and timing views come from its own view script, one
# session per corner, as the top's flow reads them.
$(SLICE_HANDOFF)/tsr_slice_%.lib: FORCE
	$(call handoff_inputs,tsr_slice)
	@mkdir -p $(@D) $(SLICE_WORK) $(BUILD)/tsr_slice/logs
	LEVEL=tsr_slice LEVEL_DIR=$(BUILD)/tsr_slice VIEW_SOURCE=final VIEW_CORNER=$* VIEW_DIR=$(SLICE_WORK) \
	$(RUN_LAYOUT) flow/abstract.tcl 2>&1 | tee $(BUILD)/tsr_slice/logs/handoff_model_$*.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SLICE_WORK)/tsr_slice_$*.lib $@

$(SLICE_HANDOFF)/tsr_slice.lef: $(SLICE_HANDOFF)/tsr_slice_SS.lib
	cp $(SLICE_WORK)/tsr_slice.lef $@

# ---------------------------------------------------------------- top views
# Each corner's model of the top loads the slice's model of the same corner.
$(HANDOFF)/tsr_top/tsr_top_%.lib: $(SLICE_HANDOFF)/tsr_slice_%.lib
	$(call handoff_inputs,tsr_top)
	$(call handoff_layout,tsr_top,model,HANDOFF_CORNER=$*,handoff_model_$*)

$(HANDOFF)/tsr_top/tsr_top.lef: $(HANDOFF)/tsr_top/tsr_top_SS.lib
	@test -f $@

# ---------------------------------------------------------------- both levels
define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds: FORCE
	$$(call handoff_inputs,$(1))
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: FORCE
	$$(call handoff_inputs,$(1))
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1).spef: FORCE
	$$(call handoff_inputs,$(1))
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_NEEDS_$(1)) FORCE
	$$(call handoff_inputs,$(1))
	$$(call handoff_layout,$(1),sdc,HANDOFF_MODE=$$*,handoff_sdc_$$*)

$(BUILD)/$(1)/handoff/$(1).%.checked: $(HANDOFF)/$(1)/$(1).%.sdc
	$$(call handoff_layout,$(1),check,HANDOFF_MODE=$$*,handoff_check_$$*)

$(HANDOFF)/$(1)/README: $(HANDOFF_FILES_$(1)) $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/handoff/$(1).$(mode).checked)
	$$(if $$(wildcard $$(@D)),$$(file >$$@,$$(call handoff_readme,$(1))),@echo "FAIL missing $$(@D)"; exit 1)

$(HANDOFF)/$(1)/MANIFEST: $(HANDOFF)/$(1)/README
	{ printf '%s hand-off views, commit %s\n\n' $(1) "$$$$(git describe --always --dirty)"; \
	  printf '%-20s  %-44s  %s\n' \
	    File                  Content                                   Source \
	    $(1).gds              "layout stream"                           $(BUILD)/$(1)/final.gds \
	    $(1).lef              "abstract: outline, pins and obstructions" $(BUILD)/$(1)/final.odb \
	    $(1)_SS.lib           "timing model, SS 0.63 V 100 C"           "$(BUILD)/$(1)/final.odb, final.spef" \
	    $(1)_TT.lib           "timing model, TT 0.70 V 25 C"            "$(BUILD)/$(1)/final.odb, final.spef" \
	    $(1)_FF.lib           "timing model, FF 0.77 V 0 C"             "$(BUILD)/$(1)/final.odb, final.spef" \
	    $(1).v                "netlist without tap, fill and decap cells" $(BUILD)/$(1)/final.v \
	    $(1).spef             "parasitics, one for every corner"        $(BUILD)/$(1)/final.spef \
	    $(1).func.sdc         "constraints, functional mode"            "$(BUILD)/$(1)/final.odb, constraints/$(1).func.sdc" \
	    $(1).shift.sdc        "constraints, scan shift mode"            "$(BUILD)/$(1)/final.odb, constraints/$(1).shift.sdc" \
	    README                "notes on these views"                    "" ; } > $$@
	@cat $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST
endef

HANDOFF_FILES = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
$(foreach level,$(LEVELS),$(eval HANDOFF_FILES_$(level) := $(call HANDOFF_FILES,$(level))))
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# ---------------------------------------------------------------- folder notes
handoff_bound = $(shell awk '$$1 == "max_capacitance" { print $$3 + 0 }' $(HANDOFF)/$(1)/$(1)_SS.lib | sort -u)
handoff_top_model := The slice instances are timed by the slice's model of the same corner.
handoff_top_parts := The SPEF file and the netlist hold the top's own cells and wires. Each slice instance is a tsr_slice cell, whose views are in ../tsr_slice.

define handoff_readme
Hand-off views of $(1)

The views of $(1) as routed and extracted, written by make handoff from
the level's final database. MANIFEST lists each file, its source and the
commit of the checkout that wrote it.

Timing models. There is one Liberty file for each corner (SS, TT and FF),
written in a session of its own with only that corner's libraries loaded.
$(if $(filter tsr_top,$(1)),$(handoff_top_model)
)Every output has a max_capacitance of $(call handoff_bound,$(1)) fF, the load at which the
model's input checks were timed. The SRAM has a typical view only, so every
figure that rests on it is an estimate.

Parasitics. The platform's extraction rules hold a single corner, and its
RC settings a single set of layer values, so the one SPEF file serves SS,
TT and FF alike.$(if $(filter tsr_top,$(1)),
$(handoff_top_parts))

Constraints. There is one SDC file for each mode, func and shift, written
from a session on the routed database. Each stands alone: the clocks are
propagated, the port delays refer to the clock pin of the register nearest
the mean clock arrival, and times are in ps and loads in fF. Each was read
back into a fresh session without a message and gave the same worst setup
and hold slack and the same total negative slack as the project's own
constraints.
endef

# ---------------------------------------------------------------- targets
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST)

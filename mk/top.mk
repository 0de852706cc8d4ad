# ============================================================================
# top.mk
# Slice views and top layout stages
# ============================================================================

# ---------------------------------------------------------------- slice views
# The top reads the slice as an abstract and one timing model per corner,
# written from the slice's latest database.
SLICE_DIR        := $(BUILD)/tsr_slice
SLICE_VIEWS      := $(SLICE_DIR)/views
SLICE_VIEW_STAGE ?= 5_place
VIEW_CORNERS     := SS TT FF
SLICE_VIEW_FILES := $(SLICE_VIEWS)/tsr_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/tsr_slice_$(c).lib)

$(SLICE_VIEWS)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call update_stamp,$< flow/abstract.tcl flow/common.tcl flow/settings/tsr_slice.tcl constraints/tsr_slice.sdc)

# One session for each corner, so that each model keeps its own clock-to-output
$(SLICE_VIEWS)/tsr_slice_%.lib: $(SLICE_VIEWS)/views.stamp
	@mkdir -p $(SLICE_DIR)/logs
	LEVEL=tsr_slice LEVEL_DIR=$(SLICE_DIR) VIEW_SOURCE=$(SLICE_VIEW_STAGE) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	$(RUN_LAYOUT) flow/abstract.tcl 2>&1 | tee $(SLICE_DIR)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(SLICE_VIEWS)/tsr_slice.lef: $(SLICE_VIEWS)/tsr_slice_SS.lib
	@test -f $@

.PRECIOUS: $(SLICE_VIEW_FILES) $(SLICE_VIEWS)/views.stamp

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)

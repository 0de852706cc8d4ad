# ============================================================================
# top.mk
# Slice views, top layout stages and layout pictures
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

# ---------------------------------------------------------------- top stages
# The floorplan, grid and placement of the top have scripts of their own.
# Synthesis and the scan swap use the common rules.
TOP_DIR    := $(BUILD)/tsr_top
TOP_VIEWS  := $(SLICE_VIEWS)/tsr_slice.lef $(SLICE_VIEWS)/tsr_slice_SS.lib
TOP_COMMON := flow/common.tcl flow/settings/tsr_top.tcl $(wildcard constraints/tsr_top*.sdc) $(TOP_VIEWS)
TOP_LAYOUT  = LEVEL=tsr_top LEVEL_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) $(RUN_LAYOUT)

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_VIEWS) FORCE
	$(call update_stamp,$(TOP_DIR)/1_synth.v flow/top/floorplan.tcl flow/top/bus_registers.tcl $(TOP_COMMON))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(TOP_LAYOUT) flow/top/floorplan.tcl 2>&1 | tee $(@D)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call update_stamp,$< flow/top/pdn.tcl $(TOP_COMMON))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(TOP_LAYOUT) flow/top/pdn.tcl 2>&1 | tee $(@D)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_scan.odb FORCE
	$(call update_stamp,$< flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/bus_registers.tcl $(TOP_COMMON))

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.stamp
	$(TOP_LAYOUT) flow/top/place.tcl 2>&1 | tee $(@D)/logs/5_place.log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- pictures
# Placement pictures for the documents, and congestion maps in the reports
RUN_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

.PHONY: pictures
pictures: doc/images/tsr_slice_placed.png doc/images/tsr_top_placed.png

doc/images/tsr_slice_placed.png: $(SLICE_DIR)/5_place.def flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_slice LEVEL_DIR=$(SLICE_DIR) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=300 \
	CONGESTION_OUT=$(SLICE_DIR)/reports/5_place_rudy.png $(RUN_PICTURE) flow/picture.tcl

doc/images/tsr_top_placed.png: $(TOP_DIR)/5_place.def $(SLICE_VIEWS)/tsr_slice.lef flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_top LEVEL_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=1200 \
	CONGESTION_OUT=$(TOP_DIR)/reports/5_place_rudy.png $(RUN_PICTURE) flow/picture.tcl

# ============================================================================
# top.mk
# Slice views, top layout stages and layout pictures
# ============================================================================

# ---------------------------------------------------------------- slice views
# The top reads the slice as an abstract and one timing model per corner,
# written from the routed slice once it exists, else from its placement.
SLICE_DIR        := $(BUILD)/tsr_slice
SLICE_VIEWS      := $(SLICE_DIR)/views
SLICE_VIEW_STAGE ?= $(if $(wildcard $(SLICE_DIR)/final.odb),final,5_place)
VIEW_CORNERS     := SS TT FF
SLICE_VIEW_FILES := $(SLICE_VIEWS)/tsr_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/tsr_slice_$(c).lib)

$(SLICE_VIEWS)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call update_stamp,$< $(wildcard $(SLICE_DIR)/$(SLICE_VIEW_STAGE).spef) flow/abstract.tcl flow/abstract_pins.py flow/common.tcl \
	  flow/settings/tsr_slice.tcl constraints/tsr_slice.sdc tools/layout_hooks.tcl)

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
TOP_COMMON := flow/common.tcl flow/settings/tsr_top.tcl $(wildcard constraints/tsr_top*.sdc) $(TOP_VIEWS) tools/layout_hooks.tcl
TOP_FAST   := $(SLICE_VIEWS)/tsr_slice_FF.lib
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

# The clock tree has a script of its own. Global and detailed routing and
# the final stage use the common scripts with the slice views loaded.
$(TOP_DIR)/6_cts.stamp: $(TOP_DIR)/5_place.odb $(TOP_FAST) FORCE
	$(call update_stamp,$< flow/top/cts.tcl $(SLICE_VIEWS)/tsr_slice_SS.insertion $(TOP_FAST) $(TOP_COMMON))

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.stamp
	$(TOP_LAYOUT) flow/top/cts.tcl 2>&1 | tee $(@D)/logs/6_cts.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/7_groute.stamp: $(TOP_DIR)/6_cts.odb $(TOP_FAST) FORCE
	$(call update_stamp,$< flow/groute.tcl $(TOP_FAST) $(TOP_COMMON))

$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/7_groute.stamp
	$(TOP_LAYOUT) flow/groute.tcl 2>&1 | tee $(@D)/logs/7_groute.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/8_route.stamp: $(TOP_DIR)/7_groute.odb $(TOP_FAST) FORCE
	$(call update_stamp,$< flow/route.tcl $(TOP_FAST) $(TOP_COMMON))

# The router's database is kept as 8_detail, and the repair on extracted
# wires turns it into 8_route.
$(TOP_DIR)/8_detail.odb: $(TOP_DIR)/8_route.stamp
	$(TOP_LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/logs/8_route.log; test $${PIPESTATUS[0]} -eq 0
	mv $(@D)/8_route.odb $@

$(TOP_DIR)/8_repair.stamp: $(TOP_DIR)/8_detail.odb $(TOP_FAST) FORCE
	$(call update_stamp,$< flow/top/repair.tcl flow/final_parasitics.tcl $(TOP_FAST) $(TOP_COMMON))

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_repair.stamp
	EXTRACT_COMMAND="$(RUN_EXTRACT)" $(TOP_LAYOUT) flow/top/repair.tcl 2>&1 | tee $(@D)/logs/8_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0

.PRECIOUS: $(TOP_DIR)/8_detail.odb $(TOP_DIR)/8_repair.stamp

$(TOP_DIR)/9_final.stamp: $(TOP_DIR)/8_route.odb $(TOP_FAST) FORCE
	$(call update_stamp,$< flow/final.tcl flow/final_parasitics.tcl flow/final_timing.tcl $(TOP_FAST) $(TOP_COMMON))

$(TOP_DIR)/final.odb: $(TOP_DIR)/9_final.stamp
	$(TOP_LAYOUT) flow/final.tcl 2>&1 | tee $(@D)/logs/9_final.log; test $${PIPESTATUS[0]} -eq 0
	LEVEL=tsr_top LEVEL_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) $(RUN_EXTRACT) flow/final_parasitics.tcl \
	  > $(@D)/logs/9_parasitics.log 2>&1 || { tail -20 $(@D)/logs/9_parasitics.log; exit 1; }
	for corner in $(FINAL_CORNERS); do \
	  CORNER=$$corner $(TOP_LAYOUT) flow/final_timing.tcl > $(@D)/logs/9_final_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/logs/9_final_$$corner.log; exit 1; }; \
	  tail -4 $(@D)/logs/9_final_$$corner.log; \
	done

# ---------------------------------------------------------------- top stream
# The top's cells come from the platform and each slice from its own
# routed stream.
$(TOP_DIR)/final_gds.stamp: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds FORCE
	$(call update_stamp,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/tsr_slice.lef flow/top/gds.py)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final_gds.stamp
	klayout -zz -r flow/top/gds.py -rd def_file=$(@D)/final.def -rd gds_file=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd settings=flow/settings/tsr_top.tcl \
	  -rd slice_lef=$(SLICE_VIEWS)/tsr_slice.lef -rd slice_gds=$(SLICE_DIR)/final.gds \
	  2>&1 | tee $(@D)/logs/9_gds.log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- pictures
# Placement pictures for the documents, and congestion maps in the reports
RUN_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

.PHONY: pictures
pictures: doc/images/tsr_slice_placed.png doc/images/tsr_top_placed.png doc/images/tsr_slice.png doc/images/tsr_top.png

doc/images/tsr_slice.png: $(SLICE_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_slice LEVEL_DIR=$(SLICE_DIR) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=320 PICTURE_ROUTED=1 \
	$(RUN_PICTURE) flow/picture.tcl

doc/images/tsr_top.png: $(TOP_DIR)/final.def $(SLICE_VIEWS)/tsr_slice.lef flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_top LEVEL_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=840 \
	PICTURE_ROUTED=1 $(RUN_PICTURE) flow/picture.tcl

doc/images/tsr_slice_placed.png: $(SLICE_DIR)/5_place.def flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_slice LEVEL_DIR=$(SLICE_DIR) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=300 \
	CONGESTION_OUT=$(SLICE_DIR)/reports/5_place_rudy.png $(RUN_PICTURE) flow/picture.tcl

doc/images/tsr_top_placed.png: $(TOP_DIR)/5_place.def $(SLICE_VIEWS)/tsr_slice.lef flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=tsr_top LEVEL_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_HEIGHT=1200 \
	CONGESTION_OUT=$(TOP_DIR)/reports/5_place_rudy.png $(RUN_PICTURE) flow/picture.tcl

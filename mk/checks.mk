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
CHAINS_tsr_top   := 16
LEFS_tsr_slice   := $(KIT_LEFS)
LEFS_tsr_top     := $(KIT_LEFS) $(BUILD)/tsr_slice/views/tsr_slice.lef

.PHONY: ci docs bus-tables check-floorplan-selftest signoff

ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash checks/ci.sh

# ---------------------------------------------------------------- documents
docs:
	@for file in doc/*.rst runs/*.rst; do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done

# The bus plan's tables of pins, wires and cells, from the routed slice and
# top. The runs that built them are named for the file's header, as in
# make bus-tables SLICE_RUN=021 TOP_RUN=022.
bus-tables:
	$(if $(and $(SLICE_RUN),$(TOP_RUN)),,$(error bus-tables needs SLICE_RUN and TOP_RUN))
	$(call own_inputs,$(BUILD)/tsr_slice/final.def $(BUILD)/tsr_top/final.def)
	python3 flow/bus_tables.py --def $(BUILD)/tsr_slice/final.def --top-def $(BUILD)/tsr_top/final.def \
	  $(addprefix --lef ,$(KIT_LEFS)) --run $(SLICE_RUN) --top-run $(TOP_RUN) --output doc/bus_tables.rst
	python3 -m docutils --halt=2 doc/bus_tables.rst /dev/null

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

# ---------------------------------------------------------------- flow gate
# The last stage that each level reaches in CI
GATE_STAGE_tsr_slice ?= final
GATE_STAGE_tsr_top   ?= final
ASYNC_tsr_top        := core_rst_n fab_rst_n

# Each corner is timed in a session of its own, the slow one first.
flow-gate-%: FORCE
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* GATE_STAGE=$(GATE_STAGE_$*) GATE_CORNER=slow SLICE_VIEWS=$(BUILD)/tsr_slice/views \
	  $(RUN_TIMING) flow/gate_report.tcl > $(BUILD)/$*/logs/gate.log 2>&1 || (tail -20 $(BUILD)/$*/logs/gate.log; false)
	LEVEL=$* LEVEL_DIR=$(BUILD)/$* GATE_STAGE=$(GATE_STAGE_$*) GATE_CORNER=fast SLICE_VIEWS=$(BUILD)/tsr_slice/views \
	  $(RUN_TIMING) flow/gate_report.tcl > $(BUILD)/$*/logs/gate_fast.log 2>&1 || (tail -20 $(BUILD)/$*/logs/gate_fast.log; false)
	python3 checks/flow_gate.py --level $* --reports $(BUILD)/$*/reports --stage $(GATE_STAGE_$*) \
	  --log $(BUILD)/$*/logs/gate.log $(addprefix --asynchronous ,$(ASYNC_$*))

# An SDC that leaves req_out without an output delay must fail the gate.
flow-gate-selftest: FORCE
	@mkdir -p $(BUILD)/selftest/gate/reports
	grep -v "req_out" constraints/tsr_slice.sdc > $(BUILD)/selftest/gate/partial.sdc
	for corner in slow fast; do \
	  LEVEL=tsr_slice LEVEL_DIR=$(BUILD)/tsr_slice GATE_STAGE=$(GATE_STAGE_tsr_slice) GATE_CORNER=$$corner \
	    GATE_SDC=$(BUILD)/selftest/gate/partial.sdc $(RUN_TIMING) flow/gate_report.tcl \
	    > $(BUILD)/selftest/gate/gate_$$corner.log 2>&1 || true; \
	done
	mv $(BUILD)/tsr_slice/reports/gate_$(GATE_STAGE_tsr_slice)*.txt $(BUILD)/selftest/gate/reports/
	! python3 checks/flow_gate.py --level tsr_slice --reports $(BUILD)/selftest/gate/reports \
	  --stage $(GATE_STAGE_tsr_slice) --log $(BUILD)/selftest/gate/gate_slow.log > $(BUILD)/selftest/gate/result.txt
	grep -q "FAIL flow-gate.tsr_slice.unconstrained" $(BUILD)/selftest/gate/result.txt
	@echo "flow gate fails on an incomplete SDC, as it must"

# ---------------------------------------------------------------- worst endpoints
# The 20 worst setup and hold endpoints of a routed level in the functional
# mode at each corner, to set beside sign-off's
worst-endpoints-%: FORCE
	@test -f $(BUILD)/$*/final.odb || { echo "FAIL missing $(BUILD)/$*/final.odb"; exit 1; }
	@for corner in $(FINAL_CORNERS); do \
	  LEVEL=$* LEVEL_DIR=$(BUILD)/$* TIMING_MODE=func CORNER=$$corner SLICE_VIEWS=$(BUILD)/tsr_slice/views \
	    $(RUN_TIMING) checks/worst_endpoints.tcl > $(BUILD)/$*/logs/worst_endpoints_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/worst_endpoints_$$corner.log; exit 1; }; \
	  cat $(BUILD)/$*/reports/worst_endpoints_func_$$corner.txt; \
	done

# ---------------------------------------------------------------- whole sign-off
# Every level from a clean checkout to GDS, the sign-off command on each, the
# slice first, then the project's own scripts. It runs outside CI. Every step
# runs even when an earlier one fails; each step's verdict is written to
# $(BUILD)/signoff_summary.txt, and the target fails unless the sign-off
# command ends in SIGNOFF PASS at both levels and every own script passes.
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
signoff:
	$(MAKE) THREADS=$(THREADS) tsr_slice-final
	$(MAKE) THREADS=$(THREADS) slice-views SLICE_VIEW_STAGE=final
	$(MAKE) THREADS=$(THREADS) tsr_top-final
	@mkdir -p $(BUILD); : > $(SIGNOFF_SUMMARY); status=0; \
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')" >> $(SIGNOFF_SUMMARY); \
	for level in tsr_slice tsr_top; do \
	  signoff run -j $(THREADS) signoff/$$level.toml 2>&1 | tee $(BUILD)/signoff_$$level.log; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(BUILD)/signoff_$$level.log | tail -1); \
	  echo "$$level: $${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY); \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	for check in $(OWN_CHECKS) check-floorplan-tsr_slice check-floorplan-tsr_top; do \
	  if $(MAKE) THREADS=$(THREADS) $$check > $(BUILD)/signoff_$$check.log 2>&1; \
	  then echo "$$check: PASS" >> $(SIGNOFF_SUMMARY); \
	  else echo "$$check: FAIL (see $(BUILD)/signoff_$$check.log)" >> $(SIGNOFF_SUMMARY); status=1; fi; \
	done; \
	cat $(SIGNOFF_SUMMARY); exit $$status

# ============================================================================
# sim.mk
# Testbench runs, latency bench and four-state check
# ============================================================================

# ---------------------------------------------------------------- sources
SIM_RTL := \
  rtl/common/tsr_pkg.sv \
  $(filter-out rtl/common/tsr_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  model/fakeram7_64x256.sv

# Cell models from the kit's platform. It has models of the RVT cells only,
# so the SLVT bus cells are simulated as renamed RVT models of the same logic.
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_SL_CELLS  := $(BUILD)/sim-cells/asap7sc7p5t_slvt.v
SIM_CELLS     := -v $(SIM_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_SL_CELLS)

$(SIM_SL_CELLS): $(SIM_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(SIM_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                $(SIM_KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(SIM_KIT_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

SIM_BENCH := \
  model/tsr_reference.sv \
  tb/tsr_tb_pkg.sv \
  tb/tsr_rf_bank.sv \
  tb/tsr_sequencer.sv \
  tb/tsr_sampler.sv \
  tb/tsr_scoreboard.sv \
  tb/tsr_tb.sv

SIM_RUNS := \
  test=workload \
  test=random,seed=1 \
  test=random,seed=2 \
  test=reverse \
  test=even_first \
  test=directed \
  test=errors,seed=3 \
  test=core_reset,seed=4 \
  test=fab_reset,seed=5 \
  test=registers,seed=6 \
  test=slot_counts \
  test=random,seed=7 \
  test=core_reset,seed=8 \
  test=core_reset_phases,seed=9 \
  test=fab_reset_phases,seed=10 \
  test=tag_limit_churn,seed=11

SIM_PERIOD_NS := 0.7407

# ---------------------------------------------------------------- Verilator
VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
                   -j $(THREADS) --top-module tsr_tb

# $(call sim_build,FOLDER,SOURCES)
define sim_build
	@mkdir -p $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(1)/obj $(2) $(SIM_CELLS) > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; false)
endef

# $(call sim_run,FOLDER[,RUNS]): every run, its log and a one-line result each
define sim_run
	@fail=0; total=0; \
	for run in $(or $(2),$(SIM_RUNS)); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/Vtsr_tb $$args > $(1)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^- ' $(1)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	    printf "%-30s pass  %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-30s FAIL  %6.2f s\n" $$run $$seconds; grep -m 5 "ERROR\|%Error" $(1)/$$run.log; fail=1; \
	  fi; \
	  grep -h "^FIGURE" $(1)/$$run.log || true; \
	done; \
	printf "total %.2f s\n" $$total; \
	exit $$fail
endef

.PHONY: sim sim-l4 sim-reset latency xcheck

sim: $(SIM_SL_CELLS)
	$(call sim_build,$(BUILD)/sim,$(SIM_RTL) $(SIM_BENCH))
	$(call sim_run,$(BUILD)/sim)

# ---------------------------------------------------------------- reset runs alone
SIM_RESET_RUNS := $(filter test=core_reset% test=fab_reset%,$(SIM_RUNS))

sim-reset: $(SIM_SL_CELLS)
	$(call sim_build,$(BUILD)/sim,$(SIM_RTL) $(SIM_BENCH))
	$(call sim_run,$(BUILD)/sim,$(SIM_RESET_RUNS))

# ---------------------------------------------------------------- four lanes per slice
SIM_L4_PKG := $(BUILD)/sim-l4/tsr_pkg.sv

$(SIM_L4_PKG): rtl/common/tsr_pkg.sv
	@mkdir -p $(dir $@)
	sed 's/\(parameter int LANES_PER_SLICE *= *\)8;/\14;/' $< > $@
	grep -q "LANES_PER_SLICE *= *4;" $@

sim-l4: $(SIM_L4_PKG) $(SIM_SL_CELLS)
	$(call sim_build,$(BUILD)/sim-l4,$(SIM_L4_PKG) $(filter-out rtl/common/tsr_pkg.sv,$(SIM_RTL)) $(SIM_BENCH))
	$(call sim_run,$(BUILD)/sim-l4)

# ---------------------------------------------------------------- four-state check
XCHECK_DIR  := $(BUILD)/xcheck
XCHECK_SEED ?= 1

xcheck: $(SIM_SL_CELLS)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(SIM_RTL) tb/tsr_xcheck_tb.sv $(SIM_CELLS) > $(XCHECK_DIR)/files.f
	$(call four_state_sim,$(XCHECK_DIR)/files.f,tsr_xcheck_tb,$(XCHECK_SEED)) > $(XCHECK_DIR)/run.log 2>&1 || (tail -20 $(XCHECK_DIR)/run.log; false)
	@grep "XCHECK" $(XCHECK_DIR)/run.log
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/run.log

# ---------------------------------------------------------------- latency bench
LATENCY_DIR := $(BUILD)/latency

latency: $(SIM_SL_CELLS)
	@mkdir -p $(LATENCY_DIR)
	$(VERILATOR) $(subst --top-module tsr_tb,--top-module tsr_latency_tb,$(VERILATOR_FLAGS)) -Mdir $(LATENCY_DIR)/obj \
	  $(SIM_RTL) $(SIM_BENCH) tb/tsr_latency_tb.sv $(SIM_CELLS) > $(LATENCY_DIR)/build.log 2>&1 || (grep -m 10 Error $(LATENCY_DIR)/build.log; false)
	$(LATENCY_DIR)/obj/Vtsr_latency_tb +test=workload +period_ns=$(SIM_PERIOD_NS) > $(LATENCY_DIR)/run.log 2>&1 || true
	@grep "^LATENCY\|^ERROR" $(LATENCY_DIR)/run.log | head -20
	@grep -q "^LATENCY PASS" $(LATENCY_DIR)/run.log

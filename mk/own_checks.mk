# ============================================================================
# own_checks.mk
# Own sign-off scripts and their self-tests
# ============================================================================

OWN_DIR       := $(BUILD)/own_checks
OWN_SELFTEST  := $(OWN_DIR)/selftest
OWN_TIMEOUT   ?= 1800
OWN_PLATFORM  := $(FLOW_HOME)/platforms/asap7
OWN_LEFS      := $(OWN_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(OWN_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(OWN_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(OWN_PLATFORM)/lef/fakeram7_64x256.lef
OWN_LIBS      := $(foreach vt,LVT RVT SLVT,$(addprefix $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                   AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   SEQ_$(vt)_SS_nldm_220123.lib))

# The top is checked at its final stage. OWN_TOP_STAGE=5_place runs the
# scripts on the placed top while it is not yet routed.
OWN_TOP_STAGE   ?= final
SLICE_NETLIST   := $(BUILD)/tsr_slice/final.v
SLICE_DEF       := $(BUILD)/tsr_slice/final.def
TOP_DEF         := $(BUILD)/tsr_top/$(OWN_TOP_STAGE).def
TOP_NETLIST     := $(if $(filter final,$(OWN_TOP_STAGE)),$(BUILD)/tsr_top/final.v,$(OWN_DIR)/tsr_top_$(OWN_TOP_STAGE).v)

OWN_CHECKS := bus-depth vt-share port-budgets ir-sum flat-timing scan-shift clocked-registers

# The checks read what the flow has left and never start a layout stage, so
# no rule names a flow product as a prerequisite. A missing input fails.
own_inputs = @for file in $(1); do test -f $$file || { echo "FAIL missing $$file"; exit 1; }; done

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

own-checks: $(OWN_CHECKS)
own-checks-selftest: $(addsuffix -selftest,$(OWN_CHECKS))

# ---------------------------------------------------------------- netlist of a stage
$(OWN_DIR)/tsr_top_%.v: FORCE
	$(call own_inputs,$(BUILD)/tsr_top/$*.odb)
	@mkdir -p $(@D)
	NETLIST_DB=$(BUILD)/tsr_top/$*.odb NETLIST_OUT=$@ $(RUN_LAYOUT) checks/write_netlist.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

# ---------------------------------------------------------------- bus register count
BUS_DEPTH = timeout $(OWN_TIMEOUT) python3 checks/bus_depth.py $(addprefix --lef ,$(OWN_LEFS)) \
            $(addprefix --liberty ,$(OWN_LIBS))

bus-depth: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(TOP_NETLIST) $(SLICE_NETLIST))
	@mkdir -p $(OWN_DIR)
	$(BUS_DEPTH) --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) --report $(OWN_DIR)/bus_depth.txt

# One extra register in front of a request output of the slice, one merge
# gate whose feed stays enabled, so that the station slice passes that bit
# straight on and the slices above it reach the top a cycle early, and one
# register behind the repeater of a return read-slot bit, which no data
# path passes
bus-depth-selftest: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(TOP_NETLIST) $(SLICE_NETLIST))
	@mkdir -p $(OWN_SELFTEST)
	python3 checks/plant_fault.py extra-register $(SLICE_NETLIST) $(OWN_SELFTEST)/bus_slice.v --port 'req_out[5]'
	! $(BUS_DEPTH) --top-netlist $(TOP_NETLIST) --slice-netlist $(OWN_SELFTEST)/bus_slice.v > $(OWN_SELFTEST)/bus_depth.txt
	grep -q "FAIL req_in to req_out: 1 bits" $(OWN_SELFTEST)/bus_depth.txt
	grep -q "FAIL request: bit smp_req_data\[5\] has different register counts by slice" $(OWN_SELFTEST)/bus_depth.txt
	python3 checks/plant_fault.py feed-open $(SLICE_NETLIST) $(OWN_SELFTEST)/bus_feed_open.v --bit 5
	! $(BUS_DEPTH) --top-netlist $(TOP_NETLIST) --slice-netlist $(OWN_SELFTEST)/bus_feed_open.v \
	  > $(OWN_SELFTEST)/bus_depth_feed_open.txt
	grep -q "FAIL request launch: bit smp_req_data\[5\] has different register counts by slice" \
	  $(OWN_SELFTEST)/bus_depth_feed_open.txt
	python3 checks/plant_fault.py extra-register $(SLICE_NETLIST) $(OWN_SELFTEST)/bus_return.v \
	  --port 'ret_out[85]' --driver-pin Y
	! $(BUS_DEPTH) --top-netlist $(TOP_NETLIST) --slice-netlist $(OWN_SELFTEST)/bus_return.v \
	  > $(OWN_SELFTEST)/bus_depth_return.txt
	grep -q "FAIL return: bit ret_in\[85\] has different register counts by slice" $(OWN_SELFTEST)/bus_depth_return.txt
	@echo "bus register count fails on an extra register, on an open feed and on a late return bit, as it must"

# ---------------------------------------------------------------- SLVT share
vt-share:
	$(call own_inputs,$(SLICE_DEF) $(TOP_DEF))
	@mkdir -p $(OWN_DIR)
	python3 checks/vt_share.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) --report $(OWN_DIR)/vt_share.txt

# Every slice cell renamed to its SLVT twin
vt-share-selftest:
	$(call own_inputs,$(SLICE_DEF) $(TOP_DEF))
	@mkdir -p $(OWN_SELFTEST)
	python3 checks/plant_fault.py all-slvt $(SLICE_DEF) $(OWN_SELFTEST)/vt_slice.def
	! python3 checks/vt_share.py --slice-def $(OWN_SELFTEST)/vt_slice.def --top-def $(TOP_DEF) > $(OWN_SELFTEST)/vt_share.txt
	grep -q "FAIL slice: SLVT share 100.0%" $(OWN_SELFTEST)/vt_share.txt
	@echo "SLVT share fails on an all-SLVT slice, as it must"

# ---------------------------------------------------------------- slice port budgets
PORT_BUDGETS = LEVEL_DIR=$(BUILD)/tsr_slice timeout $(OWN_TIMEOUT) $(RUN_LAYOUT) checks/port_budgets.tcl

port-budgets:
	$(call own_inputs,$(BUILD)/tsr_slice/final.odb)
	@mkdir -p $(OWN_DIR)/port_budgets
	BUDGET_LAYOUT=$(BUILD)/tsr_slice/final.odb BUDGET_DIR=$(OWN_DIR)/port_budgets $(PORT_BUDGETS) > $(OWN_DIR)/port_budgets/run.log 2>&1; \
	  status=$$?; cat $(OWN_DIR)/port_budgets/port_budgets.txt 2>/dev/null || tail -20 $(OWN_DIR)/port_budgets/run.log; \
	  test $$status -eq 0 && grep -q "^PORT BUDGETS PASS" $(OWN_DIR)/port_budgets/port_budgets.txt

# The bus cells of one request bit swapped for their RVT twins, the launch and
# station registers swapped for theirs, one port of each test and strap
# class cut from its cells, and every clock-tree buffer swapped for its RVT
# twin
BUDGET_FAULTS := $(OWN_SELFTEST)/port_budgets

port-budgets-selftest:
	$(call own_inputs,$(SLICE_DEF))
	@mkdir -p $(BUDGET_FAULTS)/slow_launch $(BUDGET_FAULTS)/open_ports $(BUDGET_FAULTS)/slow_clock
	python3 checks/plant_fault.py weak-gate $(SLICE_DEF) $(BUDGET_FAULTS)/weak_gate.def --port 'req_out[5]'
	! BUDGET_LAYOUT=$(BUDGET_FAULTS)/weak_gate.def BUDGET_DIR=$(BUDGET_FAULTS) \
	  $(PORT_BUDGETS) > $(BUDGET_FAULTS)/run.log 2>&1
	grep -q "^violator request_cross .* req_in\[5\] -> req_out\[5\]" $(BUDGET_FAULTS)/port_budgets.txt
	python3 checks/plant_fault.py slow-launch $(SLICE_DEF) $(BUDGET_FAULTS)/slow_launch.def
	! BUDGET_LAYOUT=$(BUDGET_FAULTS)/slow_launch.def BUDGET_DIR=$(BUDGET_FAULTS)/slow_launch \
	  $(PORT_BUDGETS) > $(BUDGET_FAULTS)/slow_launch/run.log 2>&1
	grep -q "^violator launch .* -> req_out" $(BUDGET_FAULTS)/slow_launch/port_budgets.txt
	python3 checks/plant_fault.py open-ports $(SLICE_DEF) $(BUDGET_FAULTS)/open_ports.def \
	  --port 'scan_in[3]' --port 'scan_out[3]' --port test_mode --port 'slice_id[0]'
	! BUDGET_LAYOUT=$(BUDGET_FAULTS)/open_ports.def BUDGET_DIR=$(BUDGET_FAULTS)/open_ports \
	  $(PORT_BUDGETS) > $(BUDGET_FAULTS)/open_ports/run.log 2>&1
	for class in scan_input scan_output test_mode slice_id; do \
	  grep -q "^violator $$class .* has no path" $(BUDGET_FAULTS)/open_ports/port_budgets.txt || exit 1; \
	done
	python3 checks/plant_fault.py slow-clock $(SLICE_DEF) $(BUDGET_FAULTS)/slow_clock.def
	! BUDGET_LAYOUT=$(BUDGET_FAULTS)/slow_clock.def BUDGET_DIR=$(BUDGET_FAULTS)/slow_clock \
	  $(PORT_BUDGETS) > $(BUDGET_FAULTS)/slow_clock/run.log 2>&1
	grep -q "^violator clock .* mean insertion of core_clk" $(BUDGET_FAULTS)/slow_clock/port_budgets.txt
	@echo "port budgets fail on a request bit of RVT cells, slow launch registers, open test and strap ports and a slow clock tree, as they must"

# ---------------------------------------------------------------- IR drop sum
# Each level's drop comes from its latest sign-off IR check where one has
# run, else from an own session of the layout tool. The top takes each
# slice's power from the slice session.
IR_SESSION = timeout $(OWN_TIMEOUT) $(RUN_LAYOUT) checks/ir_drop.tcl
IR_SLICE   := $(OWN_DIR)/ir/tsr_slice
IR_TOP     := $(OWN_DIR)/ir/tsr_top

.PHONY: ir-drop-slice ir-drop-top

ir-drop-slice:
	$(call own_inputs,$(BUILD)/tsr_slice/final.odb)
	@mkdir -p $(IR_SLICE)
	LEVEL=tsr_slice LEVEL_DIR=$(BUILD)/tsr_slice IR_LAYOUT=$(BUILD)/tsr_slice/final.odb IR_DIR=$(IR_SLICE) \
	  $(IR_SESSION) > $(IR_SLICE)/run.log 2>&1 || (tail -20 $(IR_SLICE)/run.log; false)

ir-drop-top: ir-drop-slice
	$(call own_inputs,$(BUILD)/tsr_top/$(OWN_TOP_STAGE).odb $(BUILD)/tsr_slice/views/tsr_slice_TT.lib)
	@mkdir -p $(IR_TOP)
	LEVEL=tsr_top LEVEL_DIR=$(BUILD)/tsr_top IR_LAYOUT=$(BUILD)/tsr_top/$(OWN_TOP_STAGE).odb IR_DIR=$(IR_TOP) \
	  SLICE_VIEWS=$(BUILD)/tsr_slice/views SLICE_POWER_MW=$$(awk '$$1 == "level_power_mw" {print $$2}' $(IR_SLICE)/ir_drop.txt) \
	  $(IR_SESSION) > $(IR_TOP)/run.log 2>&1 || (tail -20 $(IR_TOP)/run.log; false)

ir-sum: ir-drop-top
	python3 checks/ir_sum.py --build $(BUILD) --slice-dir $(IR_SLICE) --top-dir $(IR_TOP) --report $(OWN_DIR)/ir_sum.txt

# Every slice VDD pin 21 mV lower, which alone uses the whole sum
ir-sum-selftest: ir-drop-top
	$(call own_inputs,$(IR_SLICE)/ir_drop.txt $(IR_TOP)/ir_drop.txt)
	@mkdir -p $(OWN_SELFTEST)
	python3 checks/plant_fault.py low-supply $(IR_SLICE) $(OWN_SELFTEST)/ir_slice
	! python3 checks/ir_sum.py --own-only --slice-dir $(OWN_SELFTEST)/ir_slice --top-dir $(IR_TOP) > $(OWN_SELFTEST)/ir_sum.txt
	grep -q "FAIL VDD: tsr_slice drops" $(OWN_SELFTEST)/ir_sum.txt
	@echo "IR sum fails on a slice that drops 3% alone, as it must"

# ---------------------------------------------------------------- flat timing
# Both modes of the top, each corner in a session of its own: first the
# view-based session, which times the traverses on the slice views and
# writes the top's constraints as it resolved them, then the flat session on
# those constraints. Until the top is routed, FLAT_TOP_SPEF=none times its
# own nets without wires, and the check fails.
FLAT_DIR        := $(OWN_DIR)/flat
FLAT_TOP_SPEF   ?= $(BUILD)/tsr_top/final.spef
FLAT_SLICE_SPEF ?= $(BUILD)/tsr_slice/final.spef
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_NETLISTS    = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST)
FLAT_SESSION     = LEVEL_DIR=$(BUILD)/tsr_top timeout $(OWN_TIMEOUT) $(RUN_LAYOUT) checks/flat_timing.tcl
VIEW_SESSION     = LEVEL_DIR=$(BUILD)/tsr_top timeout $(OWN_TIMEOUT) $(RUN_TIMING) checks/view_timing.tcl

flat-timing: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(TOP_NETLIST) $(SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(filter-out none,$(FLAT_TOP_SPEF)))
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  run=$${mode}_$$corner; \
	  rm -f $(FLAT_DIR)/view_traverse_$$run.txt $(FLAT_DIR)/tsr_top_$$run.sdc $(FLAT_DIR)/flat_timing_$$run.txt; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_DIR=$(FLAT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) $(VIEW_SESSION) > $(FLAT_DIR)/view_$$run.log 2>&1 || status=1; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_DIR)/tsr_top_$$run.sdc \
	  FLAT_DIR=$(FLAT_DIR) $(FLAT_SESSION) > $(FLAT_DIR)/run_$$run.log 2>&1 || status=1; \
	  cat $(FLAT_DIR)/flat_timing_$$run.txt 2>/dev/null || { tail -20 $(FLAT_DIR)/run_$$run.log; status=1; }; \
	  grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/flat_timing_$$run.txt 2>/dev/null || status=1; \
	done; done; exit $$status

# Four faults, each of which must fail the functional run: no parasitics
# for the top, the top's parasitics without the bus net into one slice pin,
# the slice's wires a hundred times as resistive, which must make a request
# traverse miss setup, and a slice view that asks 50 ps more setup of every
# ret_in bit, which must part the view-based return traverse from flat by
# more than 40 ps (the layouts of runs 031 and 033 part it by 14.5 ps, so the
# failure line alone would not show the fault).
FLAT_FAULTS := $(OWN_SELFTEST)/flat

flat-timing-selftest: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(TOP_NETLIST) $(SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF))
	@mkdir -p $(FLAT_FAULTS)/views $(FLAT_FAULTS)/no_top_spef $(FLAT_FAULTS)/dropped_net $(FLAT_FAULTS)/slow_wires
	FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_DIR=$(FLAT_FAULTS)/views \
	  SLICE_VIEWS=$(SLICE_VIEWS) $(VIEW_SESSION) > $(FLAT_FAULTS)/views/view.log 2>&1
	! FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=none FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=$(FLAT_FAULTS)/views/tsr_top_func_slow.sdc \
	  FLAT_DIR=$(FLAT_FAULTS)/no_top_spef $(FLAT_SESSION) > $(FLAT_FAULTS)/no_top_spef/run.log 2>&1
	grep -qE "^FAIL [0-9]+ drivers lack parasitics" $(FLAT_FAULTS)/no_top_spef/flat_timing_func_slow.txt
	python3 checks/plant_fault.py drop-net $(FLAT_TOP_SPEF) $(FLAT_FAULTS)/dropped_net/tsr_top.spef \
	  --port 'g_slice[5].u_slice/req_in[5]'
	! FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_FAULTS)/dropped_net/tsr_top.spef \
	  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_FAULTS)/views/tsr_top_func_slow.sdc \
	  FLAT_DIR=$(FLAT_FAULTS)/dropped_net $(FLAT_SESSION) > $(FLAT_FAULTS)/dropped_net/run.log 2>&1
	grep -q "^FAIL 1 top nets or pins are missing" $(FLAT_FAULTS)/dropped_net/flat_timing_func_slow.txt
	python3 checks/plant_fault.py slow-wires $(FLAT_SLICE_SPEF) $(FLAT_FAULTS)/slow_wires/tsr_slice.spef
	! FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_SPEF=$(FLAT_FAULTS)/slow_wires/tsr_slice.spef FLAT_SDC=$(FLAT_FAULTS)/views/tsr_top_func_slow.sdc \
	  FLAT_DIR=$(FLAT_FAULTS)/slow_wires $(FLAT_SESSION) > $(FLAT_FAULTS)/slow_wires/run.log 2>&1
	grep -qE "^func +slow +request traverse setup +-[0-9]" $(FLAT_FAULTS)/slow_wires/flat_timing_func_slow.txt
	python3 checks/plant_fault.py late-setup $(SLICE_VIEWS) $(FLAT_FAULTS)/late_view/views --port ret_in
	FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_DIR=$(FLAT_FAULTS)/late_view \
	  SLICE_VIEWS=$(FLAT_FAULTS)/late_view/views $(VIEW_SESSION) > $(FLAT_FAULTS)/late_view/view.log 2>&1
	! FLAT_MODE=func FLAT_CORNER=slow $(FLAT_NETLISTS) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_SDC=$(FLAT_FAULTS)/late_view/tsr_top_func_slow.sdc \
	  FLAT_DIR=$(FLAT_FAULTS)/late_view $(FLAT_SESSION) > $(FLAT_FAULTS)/late_view/run.log 2>&1
	grep -q "^FAIL the views give return setup at slow" $(FLAT_FAULTS)/late_view/flat_timing_func_slow.txt
	awk '$$1 == "func" && $$2 == "slow" && $$3 == "return" && $$4 == "setup" { found = 1; late = ($$7 < -40) } \
	  END { exit !(found && late) }' $(FLAT_FAULTS)/late_view/flat_timing_func_slow.txt
	@echo "flat timing fails without the top's parasitics, on a dropped net, on slow slice wires and on a slice view"
	@echo "that asks 50 ps more setup of ret_in, as it must"

# ---------------------------------------------------------------- scan shift
# The kit has models of its RVT cells only. The LVT and SLVT cells are
# simulated as renamed copies, which have the same logic.
SCAN_DIR         := $(OWN_DIR)/scan
SCAN_KIT         := $(OWN_PLATFORM)/verilog/stdcell
SCAN_KIT_MODELS  := $(SCAN_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v $(SCAN_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(SCAN_KIT)/asap7sc7p5t_OA_RVT_TT_201020.v $(SCAN_KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    $(SCAN_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_PORTS_tsr_slice := 8
SCAN_PORTS_tsr_top   := 80
SCAN_TRACE = python3 checks/scan_shift.py $(addprefix --lef ,$(OWN_LEFS)) $(addprefix --kit-model ,$(SCAN_KIT_MODELS))

# $(call scan_files,FOLDER,NETLISTS)
scan_files = printf '%s\n' $(1)/cells.v model/fakeram7_64x256.sv $(2) $(1)/tsr_scan_tb.sv > $(1)/files.f

.PHONY: scan-shift-tsr_slice scan-shift-tsr_top

scan-shift: scan-shift-tsr_slice scan-shift-tsr_top

scan-shift-tsr_slice:
	$(call own_inputs,$(SLICE_NETLIST))
	@mkdir -p $(SCAN_DIR)/tsr_slice
	$(SCAN_TRACE) --top tsr_slice --netlist $(SLICE_NETLIST) --chains $(SCAN_PORTS_tsr_slice) \
	  --testbench $(SCAN_DIR)/tsr_slice/tsr_scan_tb.sv --report $(SCAN_DIR)/tsr_slice/chains.txt \
	  --cells-out $(SCAN_DIR)/tsr_slice/cells.v > /dev/null || (cat $(SCAN_DIR)/tsr_slice/chains.txt; false)
	$(call scan_files,$(SCAN_DIR)/tsr_slice,$(SLICE_NETLIST))
	timeout $(OWN_TIMEOUT) $(call four_state_sim,$(SCAN_DIR)/tsr_slice/files.f,tsr_scan_tb,1) \
	  > $(SCAN_DIR)/tsr_slice/sim.log 2>&1 || (tail -20 $(SCAN_DIR)/tsr_slice/sim.log; false)
	@grep "^SCAN SHIFT" $(SCAN_DIR)/tsr_slice/sim.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/tsr_slice/sim.log

# At the top the slice chains run through the slices from their top ports.
scan-shift-tsr_top: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(TOP_NETLIST) $(SLICE_NETLIST))
	@mkdir -p $(SCAN_DIR)/tsr_top
	$(SCAN_TRACE) --top tsr_top --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --chains $(SCAN_PORTS_tsr_top) --testbench $(SCAN_DIR)/tsr_top/tsr_scan_tb.sv \
	  --report $(SCAN_DIR)/tsr_top/chains.txt --cells-out $(SCAN_DIR)/tsr_top/cells.v > /dev/null \
	  || (cat $(SCAN_DIR)/tsr_top/chains.txt; false)
	$(call scan_files,$(SCAN_DIR)/tsr_top,$(SLICE_NETLIST) $(TOP_NETLIST))
	timeout $(OWN_TIMEOUT) $(call four_state_sim,$(SCAN_DIR)/tsr_top/files.f,tsr_scan_tb,1) \
	  > $(SCAN_DIR)/tsr_top/sim.log 2>&1 || (tail -20 $(SCAN_DIR)/tsr_top/sim.log; false)
	@grep "^SCAN SHIFT" $(SCAN_DIR)/tsr_top/sim.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/tsr_top/sim.log

# A chain cut at one flop must fail the trace, and a flop with its scan
# enable tied low, which the trace cannot see, must fail the simulation.
SCAN_CUT := $(OWN_SELFTEST)/scan_cut
SCAN_OFF := $(OWN_SELFTEST)/scan_enable_off

scan-shift-selftest:
	$(call own_inputs,$(SLICE_NETLIST))
	@mkdir -p $(SCAN_CUT) $(SCAN_OFF)
	python3 checks/plant_fault.py chain-cut $(SLICE_NETLIST) $(SCAN_CUT)/tsr_slice.v
	! $(SCAN_TRACE) --top tsr_slice --netlist $(SCAN_CUT)/tsr_slice.v --chains $(SCAN_PORTS_tsr_slice) \
	  --testbench $(SCAN_CUT)/tsr_scan_tb.sv --report $(SCAN_CUT)/chains.txt > /dev/null
	grep -q "the chain is cut" $(SCAN_CUT)/chains.txt
	python3 checks/plant_fault.py scan-enable-off $(SLICE_NETLIST) $(SCAN_OFF)/tsr_slice.v
	$(SCAN_TRACE) --top tsr_slice --netlist $(SCAN_OFF)/tsr_slice.v --chains $(SCAN_PORTS_tsr_slice) \
	  --testbench $(SCAN_OFF)/tsr_scan_tb.sv --report $(SCAN_OFF)/chains.txt --cells-out $(SCAN_OFF)/cells.v > /dev/null
	$(call scan_files,$(SCAN_OFF),$(SCAN_OFF)/tsr_slice.v)
	timeout $(OWN_TIMEOUT) $(call four_state_sim,$(SCAN_OFF)/files.f,tsr_scan_tb,1) > $(SCAN_OFF)/sim.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(SCAN_OFF)/sim.log
	@echo "scan shift fails on a cut chain and on a flop out of shift, as it must"

# ---------------------------------------------------------------- clocked registers
# Every register clock pin of each level must see a rising clock in both
# modes, read in OpenROAD on the level's own constraints.
CLOCKED_DIR     := $(OWN_DIR)/clocked
CLOCKED_SESSION  = timeout $(OWN_TIMEOUT) $(RUN_TIMING) checks/clocked_registers.tcl
CLOCKED_MODES   := func shift

# $(call clocked_run,LEVEL,NETLIST,MODE,SDC,REPORT,LOG)
clocked_run = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SLICE_VIEWS=$(SLICE_VIEWS) CLOCK_NETLIST=$(2) CLOCK_MODE=$(3) \
              CLOCK_SDC=$(4) CLOCK_REPORT=$(5) $(CLOCKED_SESSION) > $(6) 2>&1

clocked-registers: $(filter $(OWN_DIR)/%,$(TOP_NETLIST))
	$(call own_inputs,$(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_VIEWS)/tsr_slice_SS.lib)
	@mkdir -p $(CLOCKED_DIR)
	@status=0; for mode in $(CLOCKED_MODES); do \
	  for level in tsr_slice tsr_top; do \
	    netlist=$$( [ $$level = tsr_top ] && echo $(TOP_NETLIST) || echo $(SLICE_NETLIST) ); \
	    report=$(CLOCKED_DIR)/$${level}_$$mode.txt; log=$(CLOCKED_DIR)/$${level}_$$mode.log; rm -f $$report; \
	    $(call clocked_run,$$level,$$netlist,$$mode,constraints/$$level.$$mode.sdc,$$report,$$log) || status=1; \
	    cat $$report 2>/dev/null || { tail -20 $$log; status=1; }; \
	    grep -q "^CLOCKED REGISTERS PASS" $$report 2>/dev/null || status=1; \
	  done; \
	done; exit $$status

# The shift constraints with scan_en held at 1 on its port, as they were
# before the constant moved to the registers, which stops the clock at
# every clock gate of the slice
CLOCKED_FAULT := $(OWN_SELFTEST)/clocked

clocked-registers-selftest:
	$(call own_inputs,$(SLICE_NETLIST))
	@mkdir -p $(CLOCKED_FAULT)
	printf 'source %s\n# Fault: scan_en held on its port\nset_case_analysis 1 [get_ports scan_en]\n' \
	  $(CURDIR)/constraints/tsr_slice.shift.sdc > $(CLOCKED_FAULT)/port_held.sdc
	! $(call clocked_run,tsr_slice,$(SLICE_NETLIST),shift,$(CLOCKED_FAULT)/port_held.sdc,$(CLOCKED_FAULT)/report.txt,$(CLOCKED_FAULT)/run.log)
	grep -qE "^FAIL tsr_slice shift: [0-9]+ of [0-9]+ register clock pins without a rising clock" $(CLOCKED_FAULT)/report.txt
	@echo "clocked registers fail when scan_en is held at its port, as they must"

# ============================================================================
# tools.mk
# Tool commands and their options
# ============================================================================

# ------------------------------------------------------------------ synthesis
SYNTH_THREADS ?= $(THREADS)
RUN_SYNTH      = gatesyn tools/synth.tcl

# ------------------------------------------------------------------ layout
RUN_LAYOUT     = env LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_init -no_splash -threads $(THREADS)

# ------------------------------------------------------------------ equivalence
RUN_EQUIV      = eqcheck --config
EQUIV_WALL     = 3600
equiv_empty   :=
equiv_space   := $(equiv_empty) $(equiv_empty)
equiv_comma   := ,
equiv_list     = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with every input one level below.
# $(call equiv_check,TOP,FOLDER,RTL,BLACKBOXES,CLOCKS,LIBRARIES)
define equiv_check
	rm -rf $(2)/in $(2)/report.json $(2)/eqcheck.log
	mkdir -p $(2)/in
	cp -r $(BUILD)/$(1)/1_synth_stages $(2)/in/stages
	gatesyn ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	mv $(2)/netlist.v $(2)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call equiv_list,$(6))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call equiv_list,$(5))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(RUN_EQUIV) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "equivalence $(1): exit $$status"; test $$status -eq 0
endef

# ------------------------------------------------------------------ simulator
# Four-state runs: $(call four_state_sim,FILE_LIST,TOP,SEED)
four_state_sim = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify

# ============================================================================
# model.mk
# Model checks of the tag, credit and return-bus protocol
# ============================================================================

BUILD         ?= build
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
MODELS        := messages return_pipeline

# Weakened variants, each a model and the constant switched off. Each must fail.
WEAK_MODELS   := messages:EMPTY_AT_INTAKE:true \
                 return_pipeline:BUFFER_SPACING:false \
                 return_pipeline:HOLD_RELOAD:false

.PHONY: model model-weak model-check-tools
.PRECIOUS: $(MODEL_DIR)/%.c

model-check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }

# ---------------------------------------------------------------- models
$(MODEL_DIR)/%.c: protocol/%.m | model-check-tools
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	@set -e; for name in $(MODELS); do \
	  echo "model: $$name"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_DIR)/$$name.log >&2; \
	    echo "model: $$name failed, trace in $(MODEL_DIR)/$$name.log" >&2; exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------- weakened rules
# A variant that passes means the model no longer sees the hazard its rule
# removes, so it fails the target.
model-weak: | model-check-tools
	@set -e; mkdir -p $(MODEL_DIR)/weak; \
	for entry in $(WEAK_MODELS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(MODEL_DIR)/weak/$$name-$$switch; \
	  sed "s/^\(  $$switch *: *\)[a-z]*;/\1$$value;/" protocol/$$name.m > $$base.m; \
	  grep -q "^  $$switch *: *$$value;" $$base.m || { echo "model-weak: $$switch not found in $$name" >&2; exit 1; }; \
	  $(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $$base.log; then \
	    echo "model-weak: $$name with $$switch = $$value fails as expected:"; \
	    grep -A2 'error trace for' $$base.log | tail -1; \
	  else \
	    echo "model-weak: $$name with $$switch = $$value found no counterexample (status $$status)" >&2; exit 1; \
	  fi; \
	done

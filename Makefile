# ============================================================================
# Makefile
# Build, test and layout targets of the block
# ============================================================================

SHELL       := /bin/bash
.DEFAULT_GOAL := help
BUILD       ?= build
THREADS     ?= 4

include tools/tools.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/top.mk
-include mk/checks.mk
-include mk/own_checks.mk
-include mk/handoff.mk

.PHONY: help
help:
	@echo "make sim | model | synth | place | route | signoff | ci (see README)"

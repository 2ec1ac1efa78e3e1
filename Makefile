SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := lofa_slice lofa_iwf
BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include model/murphi/model.mk
-include flow/scan_sim.mk
-include flow/signoff.mk

.PHONY: help bench bench-slice lock ci signoff signoff-a0 signoff-b0 handoff

help:
	@echo "make bench      testbench runs of both levels through the sign-off command"
	@echo "make ci         the landing checks (README.rst, Testing)"
	@echo "make signoff    every level from a clean checkout to GDS, then full sign-off"
	@echo "make signoff-a0 the same for A0 alone; signoff-b0 for B0, on A0's layouts as make finds or rebuilds them"
	@echo "make handoff    the views for chip integration of each level and revision"

lock:
	signoff lock

bench:
	signoff run signoff/lofa_iwf.toml --only lock,design,bench --out $(BUILD)/signoff/lofa_iwf.bench

bench-slice:
	signoff run signoff/lofa_slice.toml --only lock,design,bench --out $(BUILD)/signoff/lofa_slice.bench

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

signoff-a0:
	scripts/signoff.sh a0

signoff-b0:
	scripts/signoff.sh b0

handoff: $(foreach level,$(LEVELS),$(level)-handoff $(level)-$(ECO_REVISION)-handoff)

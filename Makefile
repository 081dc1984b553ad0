SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/wge_tile.mk
include flow/wge_top.mk
include flow/checks.mk
include flow/timing.mk

.PHONY: help test model-test cases cases-check bench-top bench-tile early-tile early-top floorplan-check

help:
	@echo "targets: test signoff handoff cases model-test tile-synth tile-place tile-dplace tile-cts tile-route tile-final"
	@echo "         top-synth top-place top-dplace top-cts top-route top-final checks flat-timing stage-balance clock-report"

# continuous integration
test:
	$(PYTHON) scripts/ci.py

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# full build and sign-off
# Both levels are built to GDS, each is judged by signoff run, and the project's own checks run on the results.
# It takes hours and runs outside CI. Every step runs, so that one miss does not hide the others, and the target
# fails when any step failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS := tile-final top-tile-views top-final signoff-tile signoff-top checks flat-timing stage-balance clock-report

.PHONY: signoff signoff-tile signoff-top handoff

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

signoff-tile:
	signoff run signoff/wge_tile.toml --out $(SIGNOFF_OUT)/wge_tile

signoff-top:
	signoff run signoff/wge_top.toml --out $(SIGNOFF_OUT)/wge_top

# hand-off views of both levels in build/handoff
handoff: tile-handoff top-handoff

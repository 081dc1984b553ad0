SHELL := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/wge_tile.mk
include flow/wge_top.mk
include flow/eco1.mk
include flow/checks.mk
include flow/timing.mk
include flow/handoff.mk
include sim/sims.mk

.PHONY: help test model-test cases cases-check bench-top bench-tile early-tile early-top floorplan-check

help:
	@echo "targets: test signoff handoff cases model-test tile-synth tile-place tile-dplace tile-cts tile-route tile-final"
	@echo "         top-synth top-place top-dplace top-cts top-route top-final checks flat-timing stage-balance clock-report"
	@echo "         eco1-src eco1-synth eco1-fingerprint eco1-route eco1-final eco1-compare signoff-top-eco1 signoff-record"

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
# Both levels are built to GDS, the released top and ECO 1 on it, each signed-off level (wge_tile and wge_top_eco1)
# is judged by signoff run against the committed record, and the project's own checks run on the tile and on the
# ECO's top. The top's synthesis and the ECO's, which read no tile view, run beside the tile's flow, the tile's
# sign-off beside the top's flow and the ECO, the project's checks and stage balance beside the top's sign-off, and
# flat timing and the clock report, which read both sign-offs' extractions, last. Each flow stage keeps a stamp of
# its inputs' content, and each sign-off run one of what it reads, so that a restart picks up where a stopped run
# ended. Every phase runs, so that one miss does not hide the others, and the target fails when any step failed.
# The tile database that the top's views are written from is found when a phase starts, not taken from this make's
# environment, in which it was exported before the tile was built.
SIGNOFF_OUT := build/signoff
# the tile's run shares the machine with the top's flow; the top's runs alone
SIGNOFF_TILE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_PHASES := tile-final+top-synth+eco1-synth,top-final+eco1-final+signoff-tile,\
  signoff-top-eco1+checks+stage-balance+eco1-compare,flat-timing+clock-report
# the project's checks read the ECO's top, by name
SIGNOFF_CHECK_VARS := CHECK_TOP_DB=$(ECO1_BUILD)/6_final.odb CHECK_TOP_NETLIST=$(ECO1_BUILD)/6_final.v \
  CHECK_TOP_STITCH=$(ECO1_BUILD)/6_eco1_1_edit.stitch CHECK_RESET_RTL=$(ECO1_SRC)/rtl \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/wge_top_eco1

.PHONY: signoff signoff-tile signoff-top signoff-top-eco1 signoff-record handoff

signoff:
	@failed=""; for phase in $(subst $(comma), ,$(SIGNOFF_PHASES)); do \
	  steps="$${phase//+/ }"; jobs=$$(( $$(echo $$steps | wc -w) + 1 )); echo "== $$steps"; \
	  env -u TOP_TILE_DB $(MAKE) --no-print-directory -k -j$$jobs $$steps $(SIGNOFF_CHECK_VARS) || failed="$$failed $$steps"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"

comma := ,

# files that a level's sign-off reads: its configuration and limits, the design's sources, benches and cases, and the
# build results that the configuration names; of the pending list, only the rows that name the level count, so that
# a row of the other level or one of the project's own checks does not call for a sign-off run again
signoff_reads = signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json $(wildcard rtl/*.sv) \
  $(wildcard tb/*.sv tb/*/*) $(wildcard constraints/*.sdc) $(wildcard tests/cases/*) runs/signoff.csv \
  $(shell grep -o '"build/[^"]*"' signoff/$(1).toml designs/$(1).json | cut -d: -f2- | tr -d '"')

signoff_digest = { signoff --version; echo $(2); sha256sum $(call signoff_reads,$(1)); grep -E '^$(1)(:|-| )' signoff/pending; } \
  2>&1 | sha256sum | cut -d' ' -f1

# A level's sign-off runs again only when something that it reads has changed; otherwise the last run's result
# stands. The run compares its figures with runs/signoff.csv; signoff-record writes them there instead.
signoff_run = @mkdir -p $(SIGNOFF_OUT); \
  digest=$$($(call signoff_digest,$(1),$(3))); \
  stamp=$(SIGNOFF_OUT)/$(1).run; \
  if [ -f $$stamp ] && [ "$$(head -n 1 $$stamp)" = "$$digest" ]; then \
    status=$$(tail -n 1 $$stamp); echo "[signoff] $(1): inputs unchanged, the last run ended with status $$status"; \
  else \
    signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(2) $(3); status=$$?; \
    printf '%s\n%s\n' "$$digest" "$$status" > $$stamp; \
  fi; \
  exit $$status

signoff-tile:
	$(call signoff_run,wge_tile,$(SIGNOFF_TILE_JOBS))

signoff-top-eco1: $(ECO1_SRC)/patched
	$(call signoff_run,wge_top_eco1,$(SIGNOFF_TOP_JOBS))

# release 1.0's top, outside make signoff
signoff-top:
	$(call signoff_run,wge_top,$(SIGNOFF_TOP_JOBS))

# Figures of the signed-off levels written into runs/signoff.csv, on purpose: each level runs again with --record.
signoff-record: $(ECO1_SRC)/patched
	$(call signoff_run,wge_tile,$(SIGNOFF_TILE_JOBS),--record)
	$(call signoff_run,wge_top_eco1,$(SIGNOFF_TOP_JOBS),--record)

# hand-off views of both levels in build/handoff
handoff: handoff-read-back

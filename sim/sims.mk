SIM_BUILD ?= build/sims
SIM_RUNS ?= runs
SIM_JOBS ?= 4
SIM_PYTHON ?= python3

# variants of the mutant copy: equal must match the unchanged RTL at every port, differ must not
SIM_LOCKSTEP_EQUAL ?= none 9 12 25 103 103-written
SIM_LOCKSTEP_DIFFER ?= 9-written

# patches for the copy of the tile under test, none for the release RTL
SIM_ACT_VALID_PATCHES ?=

define sim_run
	@mkdir -p $(SIM_BUILD) $(SIM_RUNS)
	@start=$$(date +%s); ( $(2) ); status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s (exit $$status)" | tee -a $(SIM_BUILD)/times.txt; \
	  exit $$status
endef

.PHONY: sims sim-lockstep sim-act-valid

# one after the other, so that no more than SIM_JOBS run at once
sims:
	@status=0; $(MAKE) --no-print-directory sim-act-valid || status=1; \
	  $(MAKE) --no-print-directory sim-lockstep || status=1; exit $$status

# surviving mutants of the top beside the unchanged RTL
sim-lockstep:
	$(call sim_run,sim-lockstep,$(SIM_PYTHON) sim/lockstep/lockstep.py --build $(SIM_BUILD)/lockstep \
	  --report $(SIM_RUNS)/sim-lockstep.txt --jobs $(SIM_JOBS) --equal '$(SIM_LOCKSTEP_EQUAL)' \
	  --differ '$(SIM_LOCKSTEP_DIFFER)')

# a tile's slices with act_valid low
sim-act-valid:
	$(call sim_run,sim-act-valid,$(SIM_PYTHON) sim/act_valid/act_valid.py --build $(SIM_BUILD)/act_valid \
	  --report $(SIM_RUNS)/sim-act-valid.txt --jobs $(SIM_JOBS) $(foreach patch,$(SIM_ACT_VALID_PATCHES),--patch $(patch)))

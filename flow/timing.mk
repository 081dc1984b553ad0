FLAT_THREADS ?= 2
FLAT_BUILD ?= build/timing_dev
FLAT_REPORTS ?= runs/timing

# sign-off outputs of each level, folders of `signoff run --out`
FLAT_TILE_OUT ?= build/signoff/wge_tile
FLAT_TOP_OUT ?= build/signoff/wge_top

# propagated clocks and extracted wires; ideal and none serve before the trees and routing exist
FLAT_CLOCKS ?= propagated
FLAT_WIRES ?= spef
FLAT_PATHS ?= 5
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

# kit views
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,LVT SLVT,$(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export FLAT_LIBS_SS := $(call flat_libs,SS)
export FLAT_LIBS_FF := $(call flat_libs,FF)
FLAT_MACROS := fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export FLAT_MACRO_LIBS := $(foreach macro,$(FLAT_MACROS),$(FLAT_LIB_DIR)/$(macro).lib)
FLAT_SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,\
  $(FLAT_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, so the condition on its falling arc is
# dropped, as sign-off drops it, and the registers behind an open gate are timed in shift mode.
$(FLAT_BUILD)/lib/asap7sc7p5t_SEQ_%.lib: $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# One timer session for each mode and corner, because with several corners loaded a generated clock's latency
# mixes them. A session reports timing, clock insertion or both, and leaves a mark when it fails, so that every
# session runs before the target fails.
flat_kind = $(word 1,$(subst -, ,$@))
flat_mode = $(word 2,$(subst -, ,$@))
flat_corner = $(word 3,$(subst -, ,$@))
flat_parts = $(if $(filter flat,$(flat_kind)),timing$(if $(filter func,$(flat_mode)), clock),clock)
flat_report = $(strip $(if $(filter flat,$(flat_kind)),$(FLAT_REPORTS)/flat_$(flat_mode)_$(flat_corner).txt,\
  $(FLAT_BUILD)/clock_session_$(flat_corner).txt))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))
CLOCK_SESSIONS := $(foreach corner,$(FLAT_CORNERS),clock-func-$(corner))

.PHONY: flat-timing clock-report stage-balance flat-dev-views $(FLAT_SESSIONS) $(CLOCK_SESSIONS)

$(FLAT_SESSIONS) $(CLOCK_SESSIONS): $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_REPORTS) $(FLAT_BUILD)/logs
	@rm -f $(FLAT_BUILD)/failed.$@ $(flat_report)
	@start=$$(date +%s); \
	  FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_PARTS='$(flat_parts)' FLAT_REPORT=$(flat_report) \
	  FLAT_CLOCK_REPORT=$(FLAT_REPORTS)/clock_$(flat_corner).txt FLAT_SDC=constraints/wge_top.$(flat_mode).sdc \
	  FLAT_TILE_OUT=$(FLAT_TILE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_BUILD=$(FLAT_BUILD) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_WIRES=$(FLAT_WIRES) FLAT_PATHS=$(FLAT_PATHS) \
	  FLAT_THREADS=$(FLAT_THREADS) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT_BUILD)/logs/$@.log 2>&1; \
	  status=$$?; echo "$@: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLAT_BUILD)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(FLAT_BUILD)/logs/$@.log; touch $(FLAT_BUILD)/failed.$@; fi

flat-timing: $(FLAT_SESSIONS)
	@! ls $(addprefix $(FLAT_BUILD)/failed.,$^) 2> /dev/null

clock-report: $(CLOCK_SESSIONS)
	@! ls $(addprefix $(FLAT_BUILD)/failed.,$^) 2> /dev/null

# stage balance of the routed tile at SS
BALANCE_DB ?= $(FLAT_TILE_OUT)/layout/final.odb
BALANCE_SPEF ?= $(FLAT_TILE_OUT)/parasitics/SS.spef
BALANCE_CLOCKS ?= propagated
BALANCE_LIMIT_PS ?= 130
BALANCE_REPORT ?= $(FLAT_REPORTS)/stage_balance.txt

stage-balance: $(FLAT_SEQ_LIBS)
	@mkdir -p $(dir $(BALANCE_REPORT)) $(FLAT_BUILD)/logs
	@rm -f $(BALANCE_REPORT)
	@start=$$(date +%s); \
	  BALANCE_DB=$(BALANCE_DB) BALANCE_SPEF=$(BALANCE_SPEF) BALANCE_CLOCKS=$(BALANCE_CLOCKS) \
	  BALANCE_LIMIT_PS=$(BALANCE_LIMIT_PS) BALANCE_REPORT=$(BALANCE_REPORT) \
	  BALANCE_SDC=constraints/wge_tile.func.sdc BALANCE_LIBS='$(FLAT_LIBS_SS)' \
	  openroad -no_init -exit -threads $(FLAT_THREADS) scripts/stage_balance.tcl \
	  > $(FLAT_BUILD)/logs/stage_balance.log 2>&1; \
	  status=$$?; echo "stage_balance: $$(( $$(date +%s) - start )) s, exit $$status" \
	  | tee -a $(FLAT_BUILD)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(FLAT_BUILD)/logs/stage_balance.log; fi; exit $$status

# Development inputs: netlists and placement-estimated SPEF of the placed levels, laid out as sign-off lays out
# its outputs, so that FLAT_TILE_OUT and FLAT_TOP_OUT can point at them.
FLAT_DEV_TILE_DB ?= build/wge_tile/3_2_dplace.odb
FLAT_DEV_TOP_DB ?= build/wge_top/4_dplace.odb
FLAT_DEV_TILE_LIB ?= build/wge_tile/views/wge_tile_ss.lib

flat-dev-views: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_BUILD)/logs
	FLAT_DEV_DB=$(FLAT_DEV_TILE_DB) FLAT_DEV_OUT=$(FLAT_BUILD)/tile FLAT_DEV_LIBS='$(FLAT_LIBS_SS)' \
	  FLAT_THREADS=$(FLAT_THREADS) openroad -no_init -exit scripts/timing_dev_views.tcl \
	  > $(FLAT_BUILD)/logs/dev_tile.log 2>&1
	FLAT_DEV_DB=$(FLAT_DEV_TOP_DB) FLAT_DEV_OUT=$(FLAT_BUILD)/top \
	  FLAT_DEV_LIBS='$(FLAT_LIBS_SS) $(FLAT_MACRO_LIBS) $(FLAT_DEV_TILE_LIB)' \
	  FLAT_THREADS=$(FLAT_THREADS) openroad -no_init -exit scripts/timing_dev_views.tcl \
	  > $(FLAT_BUILD)/logs/dev_top.log 2>&1

HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_CHECKS := build/handoff/read_back
HANDOFF_LOGS := build/handoff/logs
# a level's signed-off database, the views that the top was built on, and the sign-off's functional timing
HANDOFF_TILE_DB := $(TILE_BUILD)/6_final.odb
# The top handed off is ECO 1's (release 1.1); HANDOFF_TOP_LEVEL=wge_top HANDOFF_TOP_BUILD=$(TOP_BUILD) gives release
# 1.0's.
HANDOFF_TOP_LEVEL ?= wge_top_eco1
HANDOFF_TOP_BUILD ?= $(ECO1_BUILD)
HANDOFF_TOP_DB = $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_TILE_CLOCK)
handoff_timing = $(SIGNOFF_OUT)/$(1)/timing/func
handoff_tile_libs = $(foreach vt,LVT RVT SLVT,$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The constraints of each mode at SS and FF with every port budget's reference register named, one session each
# (scripts/resolved_sdc.tcl). $(1) level, $(2) folder, $(3) SS libraries, $(4) FF libraries, $(5) database,
# $(6) extraction with CORNER for the corner's name, $(7) functional SDC, $(8) shift SDC.
define handoff_sdcs
	@for mode in func shift; do for corner in ss ff; do \
	  sdc=$$([ $$mode = func ] && echo $(strip $(7)) || echo $(strip $(8))); \
	  libs=$$([ $$corner = ss ] && echo "$(strip $(3))" || echo "$(strip $(4))"); \
	  spef=$$(echo $(strip $(6)) | sed "s/CORNER/$$corner/"); \
	  env RESOLVED_LIBS="$$libs" RESOLVED_DB=$(strip $(5)) RESOLVED_SPEF=$$spef RESOLVED_SDC=$$sdc \
	    RESOLVED_OUT=$(2)/$(1).$$mode.$$corner.sdc openroad -no_init -exit scripts/resolved_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(1).$$mode.$$corner.sdc.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).$$mode.$$corner.sdc.log; exit 1; }; \
	  grep -h '^resolved_sdc:' $(HANDOFF_LOGS)/$(1).$$mode.$$corner.sdc.log; \
	done; done
endef

.PHONY: handoff-signed handoff-tile handoff-top handoff-read-back handoff-force

handoff_need = @for file in $(1); do test -s "$$file" || { echo "$@: missing $$file"; exit 1; }; done

# The views are written only from the databases that the last sign-off run of each level judged: the digest of
# what sign-off reads must equal the one that its run recorded. No database is a prerequisite, so that the hand-off
# never starts a flow stage.
define handoff_signed
	@stamp=$(SIGNOFF_OUT)/$(1).run; \
	  test -s $$stamp || { echo "$@: $(1) has no sign-off run ($$stamp)"; exit 1; }; \
	  digest=$$($(call signoff_digest,$(1))); \
	  test "$$(head -n 1 $$stamp)" = "$$digest" || { echo "$@: $(1) has changed since its sign-off run"; exit 1; }; \
	  echo "$@: $(1) as its sign-off run read it, which ended with status $$(tail -n 1 $$stamp)"
endef

handoff-signed:
	$(call handoff_signed,wge_tile)
	$(call handoff_signed,$(HANDOFF_TOP_LEVEL))

# tile: layout, abstract and timing views as the top reads them, netlist, parasitics, constraints and stage balance
handoff-tile: handoff-signed
	$(call handoff_need,$(HANDOFF_TILE_DB) $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	  $(HANDOFF_TILE_VIEWS) $(BALANCE_REPORT))
	@mkdir -p $(TILE_HANDOFF)
	cp $(TILE_BUILD)/6_final.gds $(TILE_HANDOFF)/wge_tile.gds
	cp $(TILE_BUILD)/6_final.v $(TILE_HANDOFF)/wge_tile.v
	cp $(TILE_BUILD)/6_final.spef $(TILE_HANDOFF)/wge_tile.spef
	cp $(TOP_TILE_LEF) $(TILE_HANDOFF)/wge_tile.lef
	cp $(TOP_TILE_LIB_SS) $(TILE_HANDOFF)/wge_tile_ss.lib
	cp $(TOP_TILE_LIB_FF) $(TILE_HANDOFF)/wge_tile_ff.lib
	cp $(TOP_TILE_CLOCK) $(TILE_HANDOFF)/wge_tile.clock.json
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_sdcs,wge_tile,$(TILE_HANDOFF),$(call handoff_tile_libs,SS),$(call handoff_tile_libs,FF),\
	  $(HANDOFF_TILE_DB),$(TILE_BUILD)/6_final.spef,$(TILE_SDC_FUNC),$(TILE_SDC_SHIFT))
	cp $(BALANCE_REPORT) $(TILE_HANDOFF)/stage_balance.txt
	@grep -h '^database:\|^wires:' $(BALANCE_REPORT) | sed 's/^/$@: stage balance /'

# top: the Liberty of each corner is timed on the extraction, one session a corner
TOP_VIEW_INPUTS = $(HANDOFF_TOP_DB) $(HANDOFF_TOP_BUILD)/6_final.ss.spef $(HANDOFF_TOP_BUILD)/6_final.ff.spef scripts/top_views.tcl \
  flow/top_checks.tcl $(TOP_SDC_FUNC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_PATCHED_LIBS)
$(HANDOFF_LOGS)/wge_top.views.digest: handoff-force | handoff-signed
	$(call handoff_need,$(TOP_VIEW_INPUTS))
	@mkdir -p $(@D)
	@{ openroad -version; sha256sum $(TOP_VIEW_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_HANDOFF)/wge_top_ss.lib $(TOP_HANDOFF)/wge_top_ff.lib &: $(HANDOFF_LOGS)/wge_top.views.digest
	@mkdir -p $(HANDOFF_LOGS)
	for view in ss ff; do \
	  env TOP_VIEW=$$view TOP_THREADS=$(HANDOFF_THREADS) TOP_BUILD=$(HANDOFF_TOP_BUILD) openroad -no_init -exit scripts/top_views.tcl \
	    > $(HANDOFF_LOGS)/top_views_$$view.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/top_views_$$view.log; exit 1; }; \
	done

handoff-top: handoff-signed $(TOP_HANDOFF)/wge_top_ss.lib $(TOP_HANDOFF)/wge_top_ff.lib
	$(call handoff_need,$(HANDOFF_TOP_BUILD)/6_final.gds $(HANDOFF_TOP_BUILD)/6_final.lef $(HANDOFF_TOP_BUILD)/6_final.v)
	cp $(HANDOFF_TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/wge_top.gds
	cp $(HANDOFF_TOP_BUILD)/6_final.lef $(TOP_HANDOFF)/wge_top.lef
	cp $(HANDOFF_TOP_BUILD)/6_final.v $(TOP_HANDOFF)/wge_top.v
	cp $(HANDOFF_TOP_BUILD)/6_final.ss.spef $(TOP_HANDOFF)/wge_top.ss.spef
	cp $(HANDOFF_TOP_BUILD)/6_final.ff.spef $(TOP_HANDOFF)/wge_top.ff.spef
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_sdcs,wge_top,$(TOP_HANDOFF),$(TOP_LIBS_SS) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_SS),\
	  $(TOP_LIBS_FF) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_FF),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_BUILD)/6_final.CORNER.spef,\
	  $(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))

# each level's views read back as the chip team reads them; both levels run before the target fails
handoff_read_back = $(HANDOFF_PYTHON) scripts/read_back.py --cell $(1) --views $(2) --design $(3) \
  --tech-lef $(TOP_TECH_LEF) --signoff-timing $(call handoff_timing,$(4)) \
  --driver-libs-ss $(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(TOP_LIBS_SS)) \
  --driver-libs-ff $(filter %INVBUF_RVT_FF_nldm_220122.lib.gz,$(TOP_LIBS_FF)) \
  --work $(HANDOFF_CHECKS)/$(1) --report $(HANDOFF_CHECKS)/$(1).txt

handoff-read-back: handoff-tile handoff-top
	@status=0; \
	  $(call handoff_read_back,wge_tile,$(TILE_HANDOFF),$(HANDOFF_TILE_DB),wge_tile) || status=1; \
	  $(call handoff_read_back,wge_top,$(TOP_HANDOFF),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_LEVEL)) || status=1; \
	  exit $$status

handoff-force:

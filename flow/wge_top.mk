TOP_DESIGN := wge_top
TOP_TILE := wge_tile
TOP_BUILD ?= build/wge_top
TOP_THREADS ?= 8

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM

# sources and views
TOP_RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC_FUNC ?= constraints/wge_top.func.sdc
TOP_SDC_SHIFT ?= constraints/wge_top.shift.sdc
TOP_TILE_VIEWS ?= build/wge_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/wge_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS)/wge_tile_ss.lib
TOP_TILE_LIB_TT ?= $(TOP_TILE_VIEWS)/wge_tile_tt.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS)/wge_tile_ff.lib
TOP_TILE_DB ?= $(lastword $(sort $(wildcard build/wge_tile/[3-6]_*.odb)))
TOP_TILE_SDC ?= constraints/wge_tile.func.sdc

# kit views
TOP_MACROS := fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(TOP_PLATFORM)/lef/$(macro).lef)
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(TOP_LIB_DIR)/$(macro).lib)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_PATCHED_LIB_DIR := $(TOP_BUILD)/lib
top_cell_libs = $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(TOP_PATCHED_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# the RVT buffer library only serves the ports' driving cell
TOP_LIBS_SS := $(call top_cell_libs,LVT,SS) $(call top_cell_libs,SLVT,SS) $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TOP_LIBS_FF := $(call top_cell_libs,LVT,FF) $(call top_cell_libs,SLVT,FF) $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

TOP_PATCHED_LIBS := $(filter $(TOP_PATCHED_LIB_DIR)/%,$(TOP_LIBS_SS) $(TOP_LIBS_FF))

# synthesis
TOP_SEQ_LIB := $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_ABC_LIBS := $(filter-out %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib %_RVT_SS_nldm_220122.lib.gz,$(TOP_LIBS_SS))
TOP_FLOP_DONT_USE := DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L DFFHQx4_ASAP7_75t_L DFFLQN* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL* ICG*
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*
TOP_ABC_DELAY_PS ?= 650
TOP_ABC_SCRIPT ?= flow/abc_delay.script
TOP_ABC_DRIVER := BUFx2_ASAP7_75t_L
TOP_ABC_LOAD_FF := 3.898
TOP_TIEHI := TIEHIx1_ASAP7_75t_L H
TOP_TIELO := TIELOx1_ASAP7_75t_L L
TOP_PORT_BUFFER := BUFx2_ASAP7_75t_L A Y
TOP_SLVT_MAX_PCT := 32

# scan: the flip-flops are swapped after linking and the top's own chains stitched after global placement
TOP_FLOP_CELL := DFFHQNx1_ASAP7_75t_L
TOP_SCAN_CELL := SDFHx1_ASAP7_75t_L
TOP_SCAN_BUFFER := BUFx2_ASAP7_75t_L

# Placement at the platform's density. A target of 0.4 spread the activation ingress registers, but cost 116 ps of
# setup at global route on the egress, and the router's markers stayed on the ingress column: most of its cells were
# hold cells on scan inputs, which the stitching by clock gate now avoids (flow/top_place.tcl).
TOP_PLACE_DENSITY ?= 0.60

# Repair buffers every wire longer than this. In run C the reset input reached the west end over 408 um of unbuffered
# wire (670 ps of slew) because the second global route took another path than the one that had been repaired.
TOP_MAX_WIRE_UM ?= 200

export TOP_DESIGN TOP_TILE TOP_BUILD TOP_THREADS TOP_PLATFORM TOP_RTL_FILES TOP_SDC_FUNC TOP_SDC_SHIFT
export TOP_TILE_VIEWS TOP_TILE_DB TOP_TILE_SDC TOP_TILE_LEF TOP_TILE_LIB_SS TOP_TILE_LIB_FF TOP_MACROS TOP_MACRO_LEFS TOP_MACRO_LIBS
export TOP_TECH_LEF TOP_CELL_LEFS TOP_LIBS_SS TOP_LIBS_FF TOP_SEQ_LIB TOP_ABC_LIBS TOP_FLOP_DONT_USE TOP_DONT_USE
export TOP_ABC_DELAY_PS TOP_ABC_SCRIPT TOP_ABC_DRIVER TOP_ABC_LOAD_FF TOP_TIEHI TOP_TIELO TOP_PORT_BUFFER TOP_SLVT_MAX_PCT
export TOP_FLOP_CELL TOP_SCAN_CELL TOP_SCAN_BUFFER TOP_PLACE_DENSITY TOP_MAX_WIRE_UM

# clock tree: trunk and leaves, taps, the builder's cells, and the pads that balance the groups (first estimates of
# a long and a short pad's delay at SS and FF, corrected on the layout)
TOP_TILE_CLOCK ?= $(TOP_TILE_VIEWS)/wge_tile.pin_clock.json
TOP_CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
TOP_CTS_LEAF_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_PAD_BUFFER := BUFx2_ASAP7_75t_L
TOP_CTS_SEGMENT_UM := 110
TOP_CTS_SINK_REACH_UM := 45
# A clock gate whose registers spread wider than this is cloned per trunk leaf. In run D the 266 registers of one
# write-rank gate spread over 177 um and arrived 63 ps apart at SS.
TOP_CTS_GATE_SPAN_UM := 60
TOP_CTS_DELAY_SS_PS := 61
TOP_CTS_DELAY_FF_PS := 43
TOP_CTS_PAD_SS_PS := 20
TOP_CTS_PAD_FF_PS := 10
TOP_SRAM_TAP_EARLY_FF := 40

# repair, routing and finishing
TOP_HOLD_MARGIN_PS ?= 5
# Hold at global route. Extraction took up to 24 ps from it in run D (-10.9 ps at FF after the repair there, -34.8 ps on
# the extraction), but a margin of 20 ps found 6,010 endpoints and had not finished its first pass after 35 minutes,
# so the rest is left to the repair on the routed database.
TOP_GRT_HOLD_MARGIN_PS ?= 5
TOP_HOLD_BUFFER_PCT ?= 40
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
TOP_GRT_HOLD ?= 1
TOP_SETUP_MARGIN_PS ?= 0
TOP_ROUTING_LAYERS := M2-M7
# Detailed routing takes most of the run, so it has threads of its own; its result depends on their number.
TOP_ROUTE_THREADS ?= 12
# Fill goes in after routing, so the kit's decap cells, whose metal can break spacing to the wires, are left out.
# Each threshold voltage takes fillers of its own kind beside its cells.
TOP_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# Before fill, drivers over this slew at SS on the extraction of the repaired route take their SLVT flavour (limit
# 320 ps), unless their paths have less hold margin at FF than the second figure.
TOP_FILL_SLEW_PS := 310
TOP_FILL_SLEW_HOLD_PS := 10
# Repair on the routed database: one short pad's delay as measured on run E's extraction (BUFx2 pads, 16.3 to 16.7 ps
# at SS and 9.1 to 9.5 ps at FF), and the reset input's repeaters.
TOP_ECO_PAD_SS_PS := 16.5
TOP_ECO_PAD_FF_PS := 9.3
TOP_ECO_RESET_CELL := BUFx12f_ASAP7_75t_L
TOP_ECO_RESET_STEP_UM := 80
# The reset request registers' clock offset: the setup margin that their input keeps on estimated wires after the
# repair lays its lines (in run H the west line lost 28 ps more when it was routed), and at most this many pads.
TOP_ECO_RESET_MARGIN_PS := 40
TOP_ECO_RESET_PADS := 6
# An SRAM with a pin within this reach of a changed net's guide has all its kept signal nets routed again with it: the
# SRAMs' pins lie 48 nm apart on M4, and in runs S and T the router stopped on kept pins without an access point.
TOP_ECO_MACRO_REACH_UM := 0.25
# Clock pins over this slew at SS get a buffer amid them (limit 60 ps at TT).
TOP_ECO_CLOCK_SLEW_PS := 55
TOP_ECO_CLOCK_SLEW_CELL := BUFx4_ASAP7_75t_L
# Drivers over this slew at SS on the extraction are upsized (limit 320 ps).
TOP_ECO_SLEW_PS := 300
# The second pass adds no trim pads or long lines, so its own route moves only the nets that it changes and the kept
# SRAM nets beside them. Run S's own timing read setup 1.4 ps better than its sign-off on the same extraction; the
# margins cover that and the wires of the nets that the second pass changes, timed on estimates until routed.
TOP_ECO2_SETUP_MARGIN_PS := 10
TOP_ECO2_HOLD_MARGIN_PS := 10
TOP_TILE_GDS ?= build/wge_tile/6_final.gds
TOP_HANDOFF ?= build/handoff/wge_top

export TOP_TILE_CLOCK TOP_CTS_TRUNK_BUFFER TOP_CTS_LEAF_BUFFER TOP_CTS_BUFFERS TOP_CTS_PAD_BUFFER TOP_CTS_SEGMENT_UM \
  TOP_CTS_SINK_REACH_UM TOP_CTS_GATE_SPAN_UM
export TOP_CTS_DELAY_SS_PS TOP_CTS_DELAY_FF_PS TOP_CTS_PAD_SS_PS TOP_CTS_PAD_FF_PS TOP_SRAM_TAP_EARLY_FF
export TOP_ECO2_SETUP_MARGIN_PS TOP_ECO2_HOLD_MARGIN_PS
export TOP_ECO_PAD_SS_PS TOP_ECO_PAD_FF_PS TOP_ECO_RESET_CELL TOP_ECO_RESET_STEP_UM TOP_ECO_RESET_MARGIN_PS TOP_ECO_RESET_PADS TOP_ECO_MACRO_REACH_UM TOP_ECO_CLOCK_SLEW_PS TOP_ECO_CLOCK_SLEW_CELL \
  TOP_ECO_SLEW_PS
export TOP_FILL_SLEW_PS TOP_FILL_SLEW_HOLD_PS
export TOP_HOLD_MARGIN_PS TOP_GRT_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PCT TOP_HOLD_CELLS TOP_GRT_HOLD TOP_SETUP_MARGIN_PS TOP_ROUTING_LAYERS TOP_FILL_CELLS TOP_TILE_GDS TOP_HANDOFF

TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_OPENROAD := openroad -no_init -exit
TOP_PYTHON := openroad -no_init -python

.PHONY: top-tile-views top-synth top-floorplan top-place top-dplace top-cts top-route top-final top-clean \
  top-force
top-tile-views: $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) $(TOP_TILE_CLOCK)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-dplace: $(TOP_BUILD)/4_dplace.odb
top-cts: $(TOP_BUILD)/5_2_cts_repair.odb
top-route: $(TOP_BUILD)/6_2_route.odb
top-final: $(TOP_BUILD)/6_final.gds

# A stage is judged by the content of its inputs: its stamp holds a digest of the input files, the settings and the
# tool version, and is rewritten only when that digest changes, so make's date comparison follows the content.
define top_digest
	@mkdir -p $(@D) $(TOP_LOGS)
	@sha256sum $(1) > $@.files
	@{ printf '%s\n' $(2); $(3); cat $@.files; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a logged step and keep its time; the log's tail is shown when it fails
define top_run
	@start=$$(date +%s); $(1) > $(TOP_LOGS)/$(2).log 2>&1; status=$$?; \
	  echo "[wge_top] $(2) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(TOP_LOGS)/$(2).log; exit $$status; fi
endef

# Tile views from the tile's latest placed database, one session each. Each input's setup and hold are tables over
# these transitions (ps); the top's tile pins saw 0 to 376 ps at SS in run F.
TOP_TILE_VIEW_TRANSITIONS := 0 25 50 100 200 320 480
export TOP_TILE_VIEW_TRANSITIONS
TOP_TILE_VIEW_INPUTS = $(TOP_TILE_DB) scripts/tile_views.tcl flow/timing_model.tcl flow/tile_clock.tcl $(TOP_TILE_SDC)
$(TOP_TILE_VIEWS)/wge_tile.views.digest: top-force
	@test -n "$(TOP_TILE_DB)" || { echo "[wge_top] no placed tile database in build/wge_tile"; exit 1; }
	$(call top_digest,$(TOP_TILE_VIEW_INPUTS),"$(TOP_TILE_VIEW_TRANSITIONS)",openroad -version)

$(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) $(TOP_TILE_CLOCK) &: \
  $(TOP_TILE_VIEWS)/wge_tile.views.digest
	$(call top_run,env TOP_TILE_VIEW=lef $(TOP_OPENROAD) scripts/tile_views.tcl,tile_views_lef)
	$(call top_run,env TOP_TILE_VIEW=ss $(TOP_OPENROAD) scripts/tile_views.tcl,tile_views_ss)
	$(call top_run,env TOP_TILE_VIEW=tt $(TOP_OPENROAD) scripts/tile_views.tcl,tile_views_tt)
	$(call top_run,env TOP_TILE_VIEW=ff $(TOP_OPENROAD) scripts/tile_views.tcl,tile_views_ff)
	@{ printf '{'; cat $(TOP_TILE_VIEWS)/wge_tile.pin_clock_ss.json; printf ', '; \
	  cat $(TOP_TILE_VIEWS)/wge_tile.pin_clock_ff.json; echo '}'; } | tr -d '\n' > $(TOP_TILE_CLOCK)
	@echo >> $(TOP_TILE_CLOCK)
	@grep -h '^tile_views:' $(TOP_LOGS)/tile_views_ss.log $(TOP_LOGS)/tile_views_ff.log

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because the condition on its falling arc
# also disables the default arc. The copy drops that condition, as the tile's does, so the registers behind the
# clock gates are timed and repaired in shift mode.
$(TOP_PATCHED_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# the views are remade before the floorplan only where they are the tile's own
ifeq ($(TOP_TILE_VIEWS),build/wge_tile/views)
TOP_TILE_VIEW_FILES := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF)
endif

TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) flow/top_synth.tcl $(TOP_ABC_SCRIPT) $(TOP_SEQ_LIB) $(TOP_MACRO_LIBS)
$(TOP_STAMPS)/1_synth: top-force
	$(call top_digest,$(TOP_SYNTH_INPUTS),"$(TOP_ABC_DELAY_PS)" "$(TOP_ABC_LIBS)" "$(TOP_FLOP_DONT_USE)" "$(TOP_DONT_USE)",yosys -V)

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth
	$(call top_run,env TMPDIR=/tmp yosys -c flow/top_synth.tcl,1_synth)
	@cat $(TOP_BUILD)/reports/1_synth.count.txt

TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v flow/top_setup.tcl flow/top_link.tcl flow/top_scan.tcl \
  scripts/top_floorplan.py flow/top_pdn.tcl flow/top_checks.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_TILE_LEF) \
  $(TOP_TILE_LIB_SS) $(TOP_MACRO_LEFS)
$(TOP_STAMPS)/2_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_TILE_VIEW_FILES) top-force
	$(call top_digest,$(TOP_FLOORPLAN_INPUTS),"$(TOP_CELL_LEFS)",openroad -version)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan | $(TOP_PATCHED_LIBS)
	$(call top_run,$(TOP_OPENROAD) flow/top_link.tcl,2_1_link)
	$(call top_run,$(TOP_PYTHON) scripts/top_floorplan.py $(TOP_BUILD)/2_1_link.odb $(TOP_BUILD)/2_2_macros.odb,2_2_macros)
	$(call top_run,$(TOP_OPENROAD) flow/top_pdn.tcl,2_3_pdn)
	@grep -h '^floorplan\|^scan:' $(TOP_LOGS)/2_1_link.log $(TOP_LOGS)/2_2_macros.log $(TOP_LOGS)/2_3_pdn.log

TOP_PLACE_INPUTS = $(TOP_BUILD)/2_floorplan.odb flow/top_setup.tcl flow/top_place.tcl flow/top_scan.tcl \
  flow/top_checks.tcl $(TOP_SDC_FUNC) $(TOP_TILE_LIB_SS)
$(TOP_STAMPS)/3_place: $(TOP_BUILD)/2_floorplan.odb top-force
	$(call top_digest,$(TOP_PLACE_INPUTS),"$(TOP_PLACE_DENSITY)" "$(TOP_MAX_WIRE_UM)",openroad -version)

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/3_place | $(TOP_PATCHED_LIBS)
	$(call top_run,$(TOP_OPENROAD) flow/top_place.tcl,3_place)
	@grep -h '^place\|^scan chain' $(TOP_LOGS)/3_place.log

TOP_DPLACE_INPUTS = $(TOP_BUILD)/3_place.odb flow/top_setup.tcl flow/top_dplace.tcl flow/top_checks.tcl \
  $(TOP_SDC_FUNC) $(TOP_TILE_LIB_SS)
$(TOP_STAMPS)/4_dplace: $(TOP_BUILD)/3_place.odb top-force
	$(call top_digest,$(TOP_DPLACE_INPUTS),,openroad -version)

$(TOP_BUILD)/4_dplace.odb: $(TOP_STAMPS)/4_dplace | $(TOP_PATCHED_LIBS)
	$(call top_run,$(TOP_OPENROAD) flow/top_dplace.tcl,4_dplace)
	@grep -h '^dplace' $(TOP_LOGS)/4_dplace.log

TOP_LATE_SETUP = flow/top_corners.tcl flow/top_checks.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_TILE_LIB_SS) \
  $(TOP_TILE_LIB_FF) $(TOP_PATCHED_LIBS)
TOP_CTS_SETTINGS = "$(TOP_CTS_TRUNK_BUFFER)" "$(TOP_CTS_LEAF_BUFFER)" "$(TOP_CTS_BUFFERS)" "$(TOP_CTS_PAD_BUFFER)" \
  "$(TOP_CTS_SEGMENT_UM)" "$(TOP_CTS_DELAY_SS_PS)" "$(TOP_CTS_DELAY_FF_PS)" "$(TOP_CTS_PAD_SS_PS)" "$(TOP_CTS_PAD_FF_PS)" \
  "$(TOP_SRAM_TAP_EARLY_FF)" "$(TOP_CTS_SINK_REACH_UM)" "$(TOP_CTS_GATE_SPAN_UM)"

TOP_CTS_INPUTS = $(TOP_BUILD)/4_dplace.odb flow/top_cts.tcl flow/top_clock.tcl $(TOP_TILE_CLOCK) $(TOP_LATE_SETUP)
$(TOP_STAMPS)/5_1_cts: $(TOP_BUILD)/4_dplace.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_CTS_INPUTS),$(TOP_CTS_SETTINGS),openroad -version)

$(TOP_BUILD)/5_1_cts.odb: $(TOP_STAMPS)/5_1_cts
	$(call top_run,$(TOP_OPENROAD) flow/top_cts.tcl,5_1_cts)
	@grep -h '^cts' $(TOP_LOGS)/5_1_cts.log

TOP_REPAIR_INPUTS = $(TOP_BUILD)/5_1_cts.odb flow/top_cts_repair.tcl $(TOP_LATE_SETUP)
$(TOP_STAMPS)/5_2_cts_repair: $(TOP_BUILD)/5_1_cts.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_REPAIR_INPUTS),"$(TOP_HOLD_MARGIN_PS)" "$(TOP_HOLD_BUFFER_PCT)" "$(TOP_HOLD_CELLS)" "$(TOP_SETUP_MARGIN_PS)" "$(TOP_SLVT_MAX_PCT)" "$(TOP_MAX_WIRE_UM)",openroad -version)

$(TOP_BUILD)/5_2_cts_repair.odb: $(TOP_STAMPS)/5_2_cts_repair
	$(call top_run,$(TOP_OPENROAD) flow/top_cts_repair.tcl,5_2_cts_repair)
	@grep -h '^repair' $(TOP_LOGS)/5_2_cts_repair.log

TOP_GRT_INPUTS = $(TOP_BUILD)/5_2_cts_repair.odb flow/top_grt.tcl flow/top_clock.tcl $(TOP_TILE_CLOCK) $(TOP_LATE_SETUP)
$(TOP_STAMPS)/6_1_grt: $(TOP_BUILD)/5_2_cts_repair.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_GRT_INPUTS),"$(TOP_ROUTING_LAYERS)" "$(TOP_GRT_HOLD_MARGIN_PS)" "$(TOP_HOLD_BUFFER_PCT)" "$(TOP_HOLD_CELLS)" \
	  "$(TOP_GRT_HOLD)" "$(TOP_MAX_WIRE_UM)" $(TOP_CTS_SETTINGS),openroad -version)

$(TOP_BUILD)/6_1_grt.odb: $(TOP_STAMPS)/6_1_grt
	$(call top_run,$(TOP_OPENROAD) flow/top_grt.tcl,6_1_grt)
	@grep -h '^grt' $(TOP_LOGS)/6_1_grt.log

TOP_ROUTE_INPUTS = $(TOP_BUILD)/6_1_grt.odb flow/top_route.tcl $(TOP_LATE_SETUP)
$(TOP_STAMPS)/6_2_route: $(TOP_BUILD)/6_1_grt.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_ROUTE_INPUTS),"$(TOP_ROUTING_LAYERS)" "$(TOP_ROUTE_THREADS)",openroad -version)

$(TOP_BUILD)/6_2_route.odb: $(TOP_STAMPS)/6_2_route
	$(call top_run,env TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) flow/top_route.tcl,6_2_route)
	@grep -h '^route' $(TOP_LOGS)/6_2_route.log

# Repair on the extracted route. Extraction rewrites the wires that it reads and drops the router's patches, so it runs
# in a session of its own and writes only the SPEF; the repair and the route of the changed nets take one session
# each. The repair trims the clock groups, lays the reset input's lines, splits clock pins over the slew limit, and
# repairs slew, setup and hold on the extraction. The incremental global route gives the nets that the repair creates
# no guides on a routed database (in run F the 126 new nets were left unrouted and sign-off's LVS found them open), so
# a guides session routes a wireless copy from the start for them. In run H (run E's routed database through the
# stage) all 1,119 released nets, the 126 new ones among them, routed with 0 violations in 87 minutes. TOP_ECO = 0
# leaves the stage out.
TOP_ECO ?= 1
TOP_ECO_INPUTS = $(TOP_BUILD)/6_2_route.odb flow/top_extract.tcl flow/top_eco.tcl flow/top_clock.tcl $(TOP_TILE_CLOCK) \
  $(TOP_LATE_SETUP)
$(TOP_STAMPS)/6_2_eco: $(TOP_BUILD)/6_2_route.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_ECO_INPUTS),$(TOP_ECO_SETTINGS),openroad -version)

TOP_ECO_SETTINGS = "$(TOP_ROUTING_LAYERS)" "$(TOP_ROUTE_THREADS)" "$(TOP_HOLD_MARGIN_PS)" "$(TOP_HOLD_BUFFER_PCT)" \
  "$(TOP_HOLD_CELLS)" "$(TOP_SETUP_MARGIN_PS)" "$(TOP_SLVT_MAX_PCT)" "$(TOP_MAX_WIRE_UM)" "$(TOP_ECO_PAD_SS_PS)" \
  "$(TOP_ECO_PAD_FF_PS)" "$(TOP_ECO_RESET_CELL)" "$(TOP_ECO_RESET_STEP_UM)" "$(TOP_ECO_RESET_MARGIN_PS)" \
  "$(TOP_ECO_RESET_PADS)" "$(TOP_CTS_PAD_BUFFER)" "$(TOP_ECO_MACRO_REACH_UM)" "$(TOP_SRAM_TAP_EARLY_FF)" \
  "$(TOP_ECO_CLOCK_SLEW_PS)" "$(TOP_ECO_CLOCK_SLEW_CELL)" "$(TOP_ECO_SLEW_PS)" "$(TOP_ECO2_SETUP_MARGIN_PS)" \
  "$(TOP_ECO2_HOLD_MARGIN_PS)"

# one pass of the repair: $(1) database read, $(2) database written, $(3) pass
define top_eco_pass
	$(call top_run,env TOP_ECO_IN=$(1) $(TOP_OPENROAD) flow/top_extract.tcl,$(2)_extract)
	$(call top_run,env TOP_ECO_STEP=repair TOP_ECO_IN=$(1) TOP_ECO_OUT=$(2) TOP_ECO_PASS=$(3) $(TOP_OPENROAD) flow/top_eco.tcl,$(2)_repair)
	$(call top_run,env TOP_ECO_STEP=guides TOP_ECO_IN=$(1) TOP_ECO_OUT=$(2) TOP_ECO_PASS=$(3) $(TOP_OPENROAD) flow/top_eco.tcl,$(2)_guides)
	$(call top_run,env TOP_ECO_STEP=route TOP_ECO_IN=$(1) TOP_ECO_OUT=$(2) TOP_ECO_PASS=$(3) TOP_THREADS=$(TOP_ROUTE_THREADS) \
	  $(TOP_OPENROAD) flow/top_eco.tcl,$(2)_route)
	@grep -h '^eco' $(TOP_LOGS)/$(2)_repair.log $(TOP_LOGS)/$(2)_guides.log $(TOP_LOGS)/$(2)_route.log
endef

$(TOP_BUILD)/6_2_eco.odb: $(TOP_STAMPS)/6_2_eco
	$(call top_eco_pass,6_2_route,6_2_eco,1)

# The second pass repairs the first pass's route on its own extraction. In run S the first pass's route took up
# 3,903 nets at the SRAMs' pins that its repair had timed on their old wires, and setup (-3.9 ps), hold (-16.7 ps at
# FF) and slew (2 pins) missed on the routed result. The second pass keeps the trims and the reset lines.
TOP_ECO2_INPUTS = $(TOP_BUILD)/6_2_eco.odb $(filter-out $(TOP_BUILD)/6_2_route.odb,$(TOP_ECO_INPUTS))
$(TOP_STAMPS)/6_2_eco2: $(TOP_BUILD)/6_2_eco.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_ECO2_INPUTS),$(TOP_ECO_SETTINGS),openroad -version)

$(TOP_BUILD)/6_2_eco2.odb: $(TOP_STAMPS)/6_2_eco2
	$(call top_eco_pass,6_2_eco,6_2_eco2,2)

.PHONY: top-eco
top-eco: $(TOP_BUILD)/6_2_eco2.odb

# the routed database that fill starts from
ifeq ($(TOP_ECO),1)
export TOP_ROUTED := $(TOP_BUILD)/6_2_eco2.odb
else
export TOP_ROUTED := $(TOP_BUILD)/6_2_route.odb
endif

TOP_FILL_INPUTS = $(TOP_ROUTED) flow/top_fill.tcl flow/top_slew.tcl flow/port_nets.tcl $(TOP_LATE_SETUP)
$(TOP_STAMPS)/6_3_fill: $(TOP_ROUTED) $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_FILL_INPUTS),"$(TOP_FILL_CELLS)" "$(TOP_FILL_SLEW_PS)" "$(TOP_FILL_SLEW_HOLD_PS)",openroad -version)

$(TOP_BUILD)/6_3_fill.odb: $(TOP_STAMPS)/6_3_fill
	$(call top_run,$(TOP_OPENROAD) flow/top_fill.tcl,6_3_fill)
	@grep -h '^fill' $(TOP_LOGS)/6_3_fill.log

# The tile's GDS is merged when the tile flow has written it; until then the tile stays an empty cell.
TOP_FINAL_INPUTS = $(TOP_BUILD)/6_3_fill.odb flow/top_final.tcl flow/top_timing.tcl flow/top_gds.py $(TOP_LATE_SETUP) \
  $(wildcard $(TOP_TILE_GDS))
$(TOP_STAMPS)/6_final: $(TOP_BUILD)/6_3_fill.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(TOP_FINAL_INPUTS),"$(TOP_TILE_GDS)",openroad -version; klayout -v)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds &: $(TOP_STAMPS)/6_final
	$(call top_run,$(TOP_OPENROAD) flow/top_final.tcl,6_4_final)
	$(call top_run,klayout -zz -r flow/top_gds.py,6_5_gds)
	$(call top_run,env TOP_TIMING_MODE=func $(TOP_OPENROAD) flow/top_timing.tcl,6_6_timing_func)
	$(call top_run,env TOP_TIMING_MODE=shift $(TOP_OPENROAD) flow/top_timing.tcl,6_7_timing_shift)
	@grep -h '^final\|^gds' $(TOP_LOGS)/6_4_final.log $(TOP_LOGS)/6_5_gds.log $(TOP_LOGS)/6_6_timing_func.log \
	  $(TOP_LOGS)/6_7_timing_shift.log

top-clean:
	rm -rf $(TOP_BUILD)

# picture of the routed top from its GDS: M2 to M6 of the top and the tiles' own wires
.PHONY: top-route-picture
top-route-picture: $(TOP_BUILD)/6_final.gds
	$(call top_run,klayout -zz -r flow/route_picture.py -rd gds=$(TOP_BUILD)/6_final.gds \
	  -rd image=$(TOP_BUILD)/6_final.png -rd width=1200,6_picture)

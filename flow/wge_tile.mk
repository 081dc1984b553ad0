TILE_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

export TILE_TOP := wge_tile
export TILE_BUILD := build/wge_tile
export TILE_THREADS

# kit
export TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
export TILE_LIB_DIR := $(TILE_BUILD)/lib
export TILE_TECH_LEF := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef
export TILE_CELL_LEFS := $(foreach vt,L R SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TILE_RC_TCL := $(TILE_PLATFORM)/setRC.tcl
export TILE_TRACKS_TCL := $(TILE_PLATFORM)/openRoad/make_tracks.tcl

tile_libs = $(foreach vt,$(2),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
# The SDC's input driver is the RVT BUFx2, so the RVT buffer library is read for its timing only. No RVT cell
# is a mapping or sizing choice, because ABC picks slow RVT cells on the critical paths when they are offered.
export TILE_VTS := LVT SLVT
tile_driver_lib = asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib
export TILE_SLOW_LIBS := $(call tile_libs,SS,$(TILE_VTS)) $(call tile_driver_lib,SS)
export TILE_FAST_LIBS := $(call tile_libs,FF,$(TILE_VTS)) $(call tile_driver_lib,FF)
export TILE_SEQ_LIB := asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# cells
# DFFHQx4 has no scan twin. The x1p and xp cells are the kit's congestion bar, and scan flip-flops and clock
# gates are only placed by the flow's own scripts.
export TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
export TILE_FLOP_CELL := DFFHQNx1_ASAP7_75t_L
export TILE_SCAN_CELL := SDFHx1_ASAP7_75t_L
export TILE_TAP_CELL := TAPCELL_ASAP7_75t_L
export TILE_TIEHI := TIEHIx1_ASAP7_75t_L H
export TILE_TIELO := TIELOx1_ASAP7_75t_L L
export TILE_PORT_BUFFER := BUFx2_ASAP7_75t_L A Y

# synthesis
export TILE_RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py $(TILE_TOP))
export TILE_SYNTH_HIERARCHY := wge_col wge_fp32_add
export TILE_FLOP_DONT_USE := DFFASR* DFFL* DFFHQNx2* DFFHQNx3* DFFHQx4* DHL* DLL* SDF* ICG*
export TILE_ABC_LIBS := $(filter-out asap7sc7p5t_SEQ_% $(call tile_driver_lib,SS),$(TILE_SLOW_LIBS))
# The script names its own delay target, which must equal TILE_ABC_DELAY_PS.
export TILE_ABC_SCRIPT := flow/abc_delay.script
export TILE_ABC_DELAY_PS := 650
# ABC maps without wires, so hold buffers and strong drives are left to the resizer after placement.
export TILE_ABC_DONT_USE := HB* *x4* *x5* *x6* *x8* *x10* *x12* *x13* *x16*
export TILE_ABC_DRIVER := BUFx2_ASAP7_75t_L
export TILE_ABC_LOAD_FF := 3.898
TILE_SYNTH_SETTINGS := $(TILE_RTL_FILES) $(TILE_SYNTH_HIERARCHY) $(TILE_VTS) $(TILE_DONT_USE) $(TILE_FLOP_CELL) $(TILE_FLOP_DONT_USE) \
  $(TILE_ABC_LIBS) $(TILE_ABC_DELAY_PS) $(TILE_ABC_DONT_USE) $(TILE_ABC_DRIVER) $(TILE_ABC_LOAD_FF) $(TILE_TIEHI) $(TILE_TIELO) $(TILE_PORT_BUFFER)

# floorplan
export TILE_UTILIZATION := 0.58
export TILE_ASPECT := 3.5
export TILE_SITE := asap7sc7p5t
export TILE_MARGIN := 0.54
export TILE_BANDS := shared=* column0=column[0]. column1=column[1]. column2=column[2]. column3=column[3].
export TILE_SCAN_CHAINS := 4
export TILE_TAP_DISTANCE := 25
export TILE_SIDE_PIN_LAYER := M4
export TILE_SOUTH_PIN_LAYER := M5
export TILE_SOUTH_PIN_PITCH := 2
export TILE_PIN_LENGTH := 0.24
TILE_FLOORPLAN_SETTINGS := $(TILE_FLOP_CELL) $(TILE_SCAN_CELL) $(TILE_UTILIZATION) $(TILE_ASPECT) $(TILE_SITE) \
  $(TILE_MARGIN) $(TILE_BANDS) $(TILE_SCAN_CHAINS) $(TILE_TAP_CELL) $(TILE_TAP_DISTANCE) $(TILE_SIDE_PIN_LAYER) \
  $(TILE_SOUTH_PIN_LAYER) $(TILE_SOUTH_PIN_PITCH) $(TILE_PIN_LENGTH)

# power grid
export TILE_M5_WIDTH := 0.12
export TILE_M5_SPACING := 0.072
export TILE_M5_PITCH := 5.4
export TILE_M5_OFFSET := 0.3
export TILE_M6_WIDTH := 0.288
export TILE_M6_SPACING := 0.096
export TILE_M6_PITCH := 5.4
export TILE_M6_OFFSET := 0.513
TILE_PDN_SETTINGS := $(TILE_M5_WIDTH) $(TILE_M5_SPACING) $(TILE_M5_PITCH) $(TILE_M5_OFFSET) \
  $(TILE_M6_WIDTH) $(TILE_M6_SPACING) $(TILE_M6_PITCH) $(TILE_M6_OFFSET)

# placement
export TILE_MIN_ROUTING_LAYER := M2
export TILE_MAX_ROUTING_LAYER := M6
export TILE_PLACE_DENSITY := 0.68
export TILE_PLACE_INIT_DENSITY_PENALTY := 0.001
export TILE_SDC_FUNC := constraints/wge_tile.func.sdc
export TILE_SDC_SHIFT := constraints/wge_tile.shift.sdc
TILE_PLACE_SETTINGS := $(TILE_MIN_ROUTING_LAYER) $(TILE_MAX_ROUTING_LAYER) $(TILE_PLACE_DENSITY) \
  $(TILE_PLACE_INIT_DENSITY_PENALTY) $(TILE_SCAN_CHAINS)

# clock tree
# The root buffer drives the trunk from the clk pin at the middle of the south edge. Clock gates are the
# tree's first sinks, and each gated net gets a tree of its own, balanced with the free registers afterwards.
export TILE_CTS_WIRE_LAYER := M5
export TILE_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export TILE_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export TILE_CTS_CLUSTER_SIZE := 20
export TILE_CTS_CLUSTER_DIAMETER := 12
export TILE_CTS_BUFFER_DISTANCE := 50
export TILE_HOLD_MARGIN := 10
TILE_CTS_SETTINGS := $(TILE_CTS_WIRE_LAYER) $(TILE_CTS_ROOT_BUFFER) $(TILE_CTS_BUFFERS) $(TILE_CTS_CLUSTER_SIZE) \
  $(TILE_CTS_CLUSTER_DIAMETER) $(TILE_CTS_BUFFER_DISTANCE)

# routing
# The clock routes on M4 to M6, as its estimate on M5 assumes. On M2 and M3 a gated branch came out 20 ps later
# at global route than estimated, and hold repaired on the estimate failed again.
export TILE_MIN_CLOCK_LAYER := M4
export TILE_ROUTE_ADJUSTMENT := 0.25
export TILE_ROUTE_ITERATIONS := 64
TILE_ROUTE_SETTINGS := $(TILE_MIN_CLOCK_LAYER) $(TILE_ROUTE_ADJUSTMENT) $(TILE_ROUTE_ITERATIONS)

# fill, extraction and stream
# Each threshold voltage has its own implant, so the fill next to an SLVT cell must be SLVT too.
export TILE_FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export TILE_RCX_RULES := $(TILE_PLATFORM)/rcx_patterns.rules
export TILE_KLAYOUT_TECH := $(TILE_PLATFORM)/KLayout/asap7.lyt
export TILE_CELL_GDS := $(foreach vt,L R SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export TILE_HANDOFF := build/handoff/wge_tile
TILE_FINAL_SETTINGS := $(TILE_FILL_CELLS) $(TILE_RCX_RULES) $(TILE_CELL_GDS)

# content keys
# A stage is redone when the content of its inputs or of an earlier stage changes. Stamps are named by a hash of
# that content, because every checkout lays its files anew and dates say nothing.
tile_key = $(shell (cat $(1); echo '$(2)') | sha1sum | cut -c1-16)
tile_stamp = $(TILE_BUILD)/stamps/$(1).$(2)
tile_forget = $(if $(wildcard $(2)),,$(shell rm -f $(TILE_BUILD)/stamps/$(1).*))

TILE_KEY_SYNTH := $(call tile_key,$(TILE_RTL_FILES) flow/rtl_files.py flow/synth.tcl $(TILE_ABC_SCRIPT) flow/synth_db.tcl flow/common.tcl,$(TILE_SYNTH_SETTINGS))
TILE_KEY_FLOORPLAN := $(call tile_key,scripts/scan_swap.py scripts/tile_floorplan.py flow/floorplan.tcl scripts/tile_pins.py flow/common.tcl,$(TILE_KEY_SYNTH) $(TILE_FLOORPLAN_SETTINGS))
TILE_KEY_PDN := $(call tile_key,flow/pdn.tcl flow/common.tcl,$(TILE_KEY_FLOORPLAN) $(TILE_PDN_SETTINGS))
TILE_KEY_PLACE := $(call tile_key,flow/place.tcl scripts/scan_stitch.py flow/repair.tcl flow/common.tcl $(TILE_SDC_FUNC),$(TILE_KEY_PDN) $(TILE_PLACE_SETTINGS))
TILE_KEY_DPLACE := $(call tile_key,flow/dplace.tcl flow/common.tcl,$(TILE_KEY_PLACE))
TILE_KEY_REPORT := $(call tile_key,flow/report.tcl flow/common.tcl $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT),)
TILE_KEY_CTS := $(call tile_key,flow/cts.tcl flow/tile_clock.tcl flow/common.tcl $(TILE_SDC_FUNC),$(TILE_KEY_DPLACE) $(TILE_CTS_SETTINGS) $(TILE_MIN_CLOCK_LAYER))
TILE_KEY_CTS_REPAIR := $(call tile_key,flow/cts_repair.tcl flow/common.tcl $(TILE_SDC_FUNC),$(TILE_KEY_CTS) $(TILE_HOLD_MARGIN))
TILE_KEY_GRT := $(call tile_key,flow/global_route.tcl flow/common.tcl $(TILE_SDC_FUNC),$(TILE_KEY_CTS_REPAIR) $(TILE_ROUTE_SETTINGS))
TILE_KEY_ROUTE := $(call tile_key,flow/detail_route.tcl flow/common.tcl,$(TILE_KEY_GRT))
TILE_KEY_FILL := $(call tile_key,flow/fill.tcl flow/common.tcl,$(TILE_KEY_ROUTE) $(TILE_FILL_CELLS))
TILE_KEY_FINAL := $(call tile_key,flow/final.tcl flow/gds.py flow/common.tcl,$(TILE_KEY_FILL) $(TILE_FINAL_SETTINGS))
TILE_KEY_TIMING := $(call tile_key,flow/timing.tcl flow/tile_clock.tcl flow/common.tcl $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT),)

$(call tile_forget,1_synth,$(TILE_BUILD)/1_synth.odb)
$(call tile_forget,2_1_floorplan,$(TILE_BUILD)/2_1_floorplan.odb)
$(call tile_forget,2_2_pdn,$(TILE_BUILD)/2_2_pdn.odb)
$(call tile_forget,3_1_place,$(TILE_BUILD)/3_1_place.odb)
$(call tile_forget,3_2_dplace,$(TILE_BUILD)/3_2_dplace.odb)
$(call tile_forget,4_1_cts,$(TILE_BUILD)/4_1_cts.odb)
$(call tile_forget,4_2_cts_repair,$(TILE_BUILD)/4_2_cts_repair.odb)
$(call tile_forget,5_1_grt,$(TILE_BUILD)/5_1_grt.odb)
$(call tile_forget,5_2_route,$(TILE_BUILD)/5_2_route.odb)
$(call tile_forget,5_3_fill,$(TILE_BUILD)/5_3_fill.odb)
$(call tile_forget,6_final,$(TILE_BUILD)/6_final.gds)

# stage runner: log and elapsed time
define tile_run
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/stamps $(TILE_BUILD)/tmp
	@start=$$(date +%s); ( $(2) ) > $(TILE_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  echo "$(1) $$elapsed s (exit $$status)" | tee -a $(TILE_BUILD)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(TILE_BUILD)/logs/$(1).log; exit $$status; fi
endef

TILE_OPENROAD = $(OPENROAD) -exit -no_init -threads $(TILE_THREADS)
TILE_ODB_PYTHON = $(OPENROAD) -python -exit

# stage reports in both modes at SS
# SUPPLY is 0 before the grid, 1 for joined supply pins, 2 for legal cells on the grid; PLACED 1 estimates wires
define tile_report
	$(call tile_run,$(1)_report_func,TILE_REPORT_DB=$(TILE_BUILD)/$(1).odb TILE_REPORT_STAGE=$(1) TILE_REPORT_MODE=func \
	  TILE_REPORT_SDC=$(TILE_SDC_FUNC) TILE_REPORT_SUPPLY=$(2) TILE_REPORT_PLACED=$(3) $(TILE_OPENROAD) flow/report.tcl)
	$(call tile_run,$(1)_report_shift,TILE_REPORT_DB=$(TILE_BUILD)/$(1).odb TILE_REPORT_STAGE=$(1) TILE_REPORT_MODE=shift \
	  TILE_REPORT_SDC=$(TILE_SDC_SHIFT) TILE_REPORT_SUPPLY=$(2) TILE_REPORT_PLACED=$(3) $(TILE_OPENROAD) flow/report.tcl)
endef

# liberty
TILE_LIB_FILES := $(addprefix $(TILE_LIB_DIR)/,$(TILE_SLOW_LIBS) $(TILE_FAST_LIBS))

$(TILE_LIB_DIR)/%.lib: $(TILE_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(TILE_LIB_DIR)
	gunzip -c $< > $@

# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because the condition on its falling
# arc also disables the default arc. The copy drops that condition, so the registers behind an open gate are
# timed in shift mode (scan_en at 1) as sign-off times them.
$(TILE_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(TILE_LIB_DIR)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

# synthesis
$(call tile_stamp,1_synth,$(TILE_KEY_SYNTH)): | $(TILE_LIB_FILES)
	@rm -f $(TILE_BUILD)/stamps/1_synth.*
	$(call tile_run,1_synth_yosys,TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)
	$(call tile_run,1_synth_db,$(TILE_OPENROAD) flow/synth_db.tcl)
	@touch $@

# floorplan: scan flip-flops, outline and bands, taps, pins
$(call tile_stamp,2_1_floorplan,$(TILE_KEY_FLOORPLAN)): | $(call tile_stamp,1_synth,$(TILE_KEY_SYNTH))
	@rm -f $(TILE_BUILD)/stamps/2_1_floorplan.*
	$(call tile_run,2_1_scan_swap,$(TILE_ODB_PYTHON) scripts/scan_swap.py $(TILE_BUILD)/1_synth.odb \
	  $(TILE_BUILD)/tmp/2_1_scan.odb --flop $(TILE_FLOP_CELL) --scan $(TILE_SCAN_CELL))
	$(call tile_run,2_1_outline,$(TILE_ODB_PYTHON) scripts/tile_floorplan.py $(TILE_BUILD)/tmp/2_1_scan.odb \
	  $(TILE_BUILD)/tmp/2_1_outline.odb --summary $(TILE_BUILD)/reports/2_1_floorplan.json \
	  --utilization $(TILE_UTILIZATION) --aspect $(TILE_ASPECT) --site $(TILE_SITE) --margin $(TILE_MARGIN) \
	  --bands '$(TILE_BANDS)' --scan-chains $(TILE_SCAN_CHAINS) --scan-cell $(TILE_SCAN_CELL))
	$(call tile_run,2_1_taps,$(TILE_OPENROAD) flow/floorplan.tcl)
	$(call tile_run,2_1_pins,$(TILE_ODB_PYTHON) scripts/tile_pins.py $(TILE_BUILD)/tmp/2_1_taps.odb \
	  $(TILE_BUILD)/2_1_floorplan.odb --floorplan $(TILE_BUILD)/reports/2_1_floorplan.json \
	  --report $(TILE_BUILD)/reports/2_1_pins.txt --side-layer $(TILE_SIDE_PIN_LAYER) \
	  --south-layer $(TILE_SOUTH_PIN_LAYER) --south-pitch $(TILE_SOUTH_PIN_PITCH) --length $(TILE_PIN_LENGTH))
	@touch $@

# power grid
$(call tile_stamp,2_2_pdn,$(TILE_KEY_PDN)): | $(call tile_stamp,2_1_floorplan,$(TILE_KEY_FLOORPLAN))
	@rm -f $(TILE_BUILD)/stamps/2_2_pdn.*
	$(call tile_run,2_2_pdn,$(TILE_OPENROAD) flow/pdn.tcl)
	@touch $@

# global placement, scan chains by location, electrical repair
$(call tile_stamp,3_1_place,$(TILE_KEY_PLACE)): | $(call tile_stamp,2_2_pdn,$(TILE_KEY_PDN))
	@rm -f $(TILE_BUILD)/stamps/3_1_place.*
	$(call tile_run,3_1_global_place,$(TILE_OPENROAD) flow/place.tcl)
	$(call tile_run,3_1_scan_stitch,$(TILE_ODB_PYTHON) scripts/scan_stitch.py $(TILE_BUILD)/tmp/3_1_global.odb \
	  $(TILE_BUILD)/tmp/3_1_stitched.odb --scan-cell $(TILE_SCAN_CELL) --chains $(TILE_SCAN_CHAINS) \
	  --buffer $(TILE_PORT_BUFFER) --report $(TILE_BUILD)/reports/3_1_scan_chains.txt)
	$(call tile_run,3_1_repair,$(TILE_OPENROAD) flow/repair.tcl)
	@touch $@

# detailed placement
$(call tile_stamp,3_2_dplace,$(TILE_KEY_DPLACE)): | $(call tile_stamp,3_1_place,$(TILE_KEY_PLACE))
	@rm -f $(TILE_BUILD)/stamps/3_2_dplace.*
	$(call tile_run,3_2_dplace,$(TILE_OPENROAD) flow/dplace.tcl)
	@touch $@

# clock tree
$(call tile_stamp,4_1_cts,$(TILE_KEY_CTS)): | $(call tile_stamp,3_2_dplace,$(TILE_KEY_DPLACE))
	@rm -f $(TILE_BUILD)/stamps/4_1_cts.*
	$(call tile_run,4_1_cts,$(TILE_OPENROAD) flow/cts.tcl)
	@touch $@

# timing repair on the propagated clock, setup and hold at both corners
$(call tile_stamp,4_2_cts_repair,$(TILE_KEY_CTS_REPAIR)): | $(call tile_stamp,4_1_cts,$(TILE_KEY_CTS))
	@rm -f $(TILE_BUILD)/stamps/4_2_cts_repair.*
	$(call tile_run,4_2_cts_repair,$(TILE_OPENROAD) flow/cts_repair.tcl)
	@touch $@

# global route, repair on its parasitics
$(call tile_stamp,5_1_grt,$(TILE_KEY_GRT)): | $(call tile_stamp,4_2_cts_repair,$(TILE_KEY_CTS_REPAIR))
	@rm -f $(TILE_BUILD)/stamps/5_1_grt.*
	$(call tile_run,5_1_grt,$(TILE_OPENROAD) flow/global_route.tcl)
	@touch $@

# detailed route
$(call tile_stamp,5_2_route,$(TILE_KEY_ROUTE)): | $(call tile_stamp,5_1_grt,$(TILE_KEY_GRT))
	@rm -f $(TILE_BUILD)/stamps/5_2_route.*
	$(call tile_run,5_2_route,$(TILE_OPENROAD) flow/detail_route.tcl)
	@touch $@

# filler cells
$(call tile_stamp,5_3_fill,$(TILE_KEY_FILL)): | $(call tile_stamp,5_2_route,$(TILE_KEY_ROUTE))
	@rm -f $(TILE_BUILD)/stamps/5_3_fill.*
	$(call tile_run,5_3_fill,$(TILE_OPENROAD) flow/fill.tcl)
	@touch $@

# final database, netlist, parasitics and GDS
$(call tile_stamp,6_final,$(TILE_KEY_FINAL)): | $(call tile_stamp,5_3_fill,$(TILE_KEY_FILL))
	@rm -f $(TILE_BUILD)/stamps/6_final.*
	$(call tile_run,6_final,$(TILE_OPENROAD) flow/final.tcl)
	$(call tile_run,6_final_gds,klayout -zz -r flow/gds.py -rd tech=$(TILE_KLAYOUT_TECH) \
	  -rd lefs='$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' -rd design=$(TILE_BUILD)/6_final.def \
	  -rd cells='$(TILE_CELL_GDS)' -rd top=$(TILE_TOP) -rd gds=$(TILE_BUILD)/6_final.gds)
	@touch $@

# reports
tile_report_stamp = $(call tile_stamp,$(1).report,$(TILE_KEY_REPORT)$(2))

$(call tile_report_stamp,1_synth,$(TILE_KEY_SYNTH)): | $(call tile_stamp,1_synth,$(TILE_KEY_SYNTH))
	@rm -f $(TILE_BUILD)/stamps/1_synth.report.*
	$(call tile_report,1_synth,0,0)
	@touch $@

$(call tile_report_stamp,2_2_pdn,$(TILE_KEY_PDN)): | $(call tile_stamp,2_2_pdn,$(TILE_KEY_PDN))
	@rm -f $(TILE_BUILD)/stamps/2_2_pdn.report.*
	$(call tile_report,2_2_pdn,1,0)
	@touch $@

$(call tile_report_stamp,3_1_place,$(TILE_KEY_PLACE)): | $(call tile_stamp,3_1_place,$(TILE_KEY_PLACE))
	@rm -f $(TILE_BUILD)/stamps/3_1_place.report.*
	$(call tile_report,3_1_place,1,1)
	@touch $@

$(call tile_report_stamp,3_2_dplace,$(TILE_KEY_DPLACE)): | $(call tile_stamp,3_2_dplace,$(TILE_KEY_DPLACE))
	@rm -f $(TILE_BUILD)/stamps/3_2_dplace.report.*
	$(call tile_report,3_2_dplace,2,1)
	@touch $@

# timing after the tree in both modes: setup and hold at SS and FF, insertion delay and skew
define tile_timing
	$(call tile_run,$(1)_timing_func,TILE_TIMING_DB=$(TILE_BUILD)/$(1).odb TILE_TIMING_STAGE=$(1) TILE_TIMING_MODE=func \
	  TILE_TIMING_SDC=$(TILE_SDC_FUNC) TILE_TIMING_PARASITICS=$(2) $(3) $(TILE_OPENROAD) flow/timing.tcl)
	$(call tile_run,$(1)_timing_shift,TILE_TIMING_DB=$(TILE_BUILD)/$(1).odb TILE_TIMING_STAGE=$(1) TILE_TIMING_MODE=shift \
	  TILE_TIMING_SDC=$(TILE_SDC_SHIFT) TILE_TIMING_PARASITICS=$(2) $(TILE_OPENROAD) flow/timing.tcl)
endef
tile_timing_stamp = $(call tile_stamp,$(1).timing,$(TILE_KEY_TIMING)$(2))

$(call tile_timing_stamp,4_1_cts,$(TILE_KEY_CTS)): | $(call tile_stamp,4_1_cts,$(TILE_KEY_CTS))
	@rm -f $(TILE_BUILD)/stamps/4_1_cts.timing.*
	$(call tile_timing,4_1_cts,placement)
	@touch $@

$(call tile_timing_stamp,4_2_cts_repair,$(TILE_KEY_CTS_REPAIR)): | $(call tile_stamp,4_2_cts_repair,$(TILE_KEY_CTS_REPAIR))
	@rm -f $(TILE_BUILD)/stamps/4_2_cts_repair.timing.*
	$(call tile_timing,4_2_cts_repair,placement)
	@touch $@

$(call tile_timing_stamp,5_1_grt,$(TILE_KEY_GRT)): | $(call tile_stamp,5_1_grt,$(TILE_KEY_GRT))
	@rm -f $(TILE_BUILD)/stamps/5_1_grt.timing.*
	$(call tile_timing,5_1_grt,global_routing)
	@touch $@

$(call tile_timing_stamp,6_final,$(TILE_KEY_FINAL)): | $(call tile_stamp,6_final,$(TILE_KEY_FINAL))
	@rm -f $(TILE_BUILD)/stamps/6_final.timing.*
	$(call tile_timing,6_final,$(TILE_BUILD)/6_final.spef)
	@touch $@

# picture of the placed tile: cells coloured by band, flip-flops darker, M5 and M6 straps, pins
TILE_KEY_PICTURE := $(call tile_key,flow/tile_shapes.py flow/tile_picture.py,$(TILE_KEY_DPLACE))
$(call tile_forget,3_2_picture,$(TILE_BUILD)/3_2_dplace.png)

$(call tile_stamp,3_2_picture,$(TILE_KEY_PICTURE)): | $(call tile_stamp,3_2_dplace,$(TILE_KEY_DPLACE))
	@rm -f $(TILE_BUILD)/stamps/3_2_picture.*
	$(call tile_run,3_2_picture,$(TILE_ODB_PYTHON) flow/tile_shapes.py $(TILE_BUILD)/3_2_dplace.odb \
	  $(TILE_BUILD)/reports/2_1_floorplan.json $(TILE_BUILD)/tmp/3_2_shapes.json && \
	  klayout -zz -r flow/tile_picture.py -rd shapes=$(TILE_BUILD)/tmp/3_2_shapes.json \
	  -rd image=$(TILE_BUILD)/3_2_dplace.png -rd width=300)
	@touch $@

# picture of the routed tile: wires of M2 to M6 by layer
TILE_KEY_ROUTE_PICTURE := $(call tile_key,flow/route_picture.py,$(TILE_KEY_FINAL))
$(call tile_forget,6_picture,$(TILE_BUILD)/6_final.png)

$(call tile_stamp,6_picture,$(TILE_KEY_ROUTE_PICTURE)): | $(call tile_stamp,6_final,$(TILE_KEY_FINAL))
	@rm -f $(TILE_BUILD)/stamps/6_picture.*
	$(call tile_run,6_picture,klayout -zz -r flow/route_picture.py -rd gds=$(TILE_BUILD)/6_final.gds \
	  -rd image=$(TILE_BUILD)/6_final.png -rd width=300)
	@touch $@

tile-synth: $(call tile_report_stamp,1_synth,$(TILE_KEY_SYNTH))
tile-floorplan: $(call tile_report_stamp,2_2_pdn,$(TILE_KEY_PDN))
tile-place: $(call tile_report_stamp,3_1_place,$(TILE_KEY_PLACE))
tile-dplace: $(call tile_report_stamp,3_2_dplace,$(TILE_KEY_DPLACE))
tile-picture: $(call tile_stamp,3_2_picture,$(TILE_KEY_PICTURE))
tile-cts: $(call tile_timing_stamp,4_1_cts,$(TILE_KEY_CTS)) $(call tile_timing_stamp,4_2_cts_repair,$(TILE_KEY_CTS_REPAIR))
tile-route: $(call tile_timing_stamp,5_1_grt,$(TILE_KEY_GRT)) $(call tile_stamp,5_2_route,$(TILE_KEY_ROUTE))
tile-final: $(call tile_timing_stamp,6_final,$(TILE_KEY_FINAL))
tile-route-picture: $(call tile_stamp,6_picture,$(TILE_KEY_ROUTE_PICTURE))

# floorplan and scan targets on the legalized tile; runs every time
# The input buffers stand on their pins, outside the core, until detailed placement legalizes them.
tile-check: tile-dplace
	$(TILE_ODB_PYTHON) scripts/check_floorplan.py --db $(TILE_BUILD)/3_2_dplace.odb \
	  --floorplan $(TILE_BUILD)/2_1_floorplan.odb --bands $(TILE_BUILD)/reports/2_1_floorplan.json \
	  --settings flow/wge_tile.mk --limits signoff/wge_tile.limits.toml

# the stage environment, for a shell of one's own: eval "$(make -s tile-env)"
tile-env:
	@$(foreach name,$(filter TILE_%,$(.VARIABLES)),$(if $(filter environment% override,$(origin $(name))),,echo "export $(name)='$($(name))'";))

.PHONY: tile-synth tile-floorplan tile-place tile-dplace tile-picture tile-check tile-env tile-cts tile-route tile-final \
  tile-route-picture

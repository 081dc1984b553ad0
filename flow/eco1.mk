# ECO 1: the non-finite result flag on the released top
# The released RTL, benches and flow stay as they are. The patches in eco/ are applied to a copy, the copy is
# synthesised as the equivalence reference, and the change is made on the released top's routed database before
# fill, which must match the committed fingerprint of release 1.0. The tile is not touched.
ECO1_BUILD ?= build/wge_top_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_BASE ?= $(TOP_BUILD)/6_2_eco2.odb
ECO1_FINGERPRINT := eco/wge_top_1.0.fingerprint
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_LOGS := $(ECO1_BUILD)/logs
# Margins of the repair, which times the released nets on their extraction and the ECO's new and changed nets on
# estimates until they are routed: the margins cover the difference between an estimated and a routed wire.
ECO1_SETUP_MARGIN_PS ?= 20
ECO1_HOLD_MARGIN_PS ?= 25
# clock pads at most on a register that samples rst_n at the end of a request register's line, as the released
# repair allows the request registers (TOP_ECO_RESET_PADS) and more, since such a register sits past the line's end
ECO1_CLOCK_PADS ?= 12
# Router iterations, the router's own default. With every released wire fixed, the iterations after the first two
# reroute only new nets near a marker, and the six shorts of the branches' anchors stay to the end.
ECO1_ROUTE_ITERATIONS ?= 64
export ECO1_BUILD ECO1_SETUP_MARGIN_PS ECO1_HOLD_MARGIN_PS ECO1_CLOCK_PADS ECO1_ROUTE_ITERATIONS

ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL_FILES))

.PHONY: eco1-src eco1-synth eco1-fingerprint eco1-fingerprint-write eco1-route eco1-final
eco1-src: $(ECO1_SRC)/patched
eco1-fingerprint: $(ECO1_STAMPS)/fingerprint
eco1-route: $(ECO1_BUILD)/6_eco1_4_route.odb
eco1-final: $(ECO1_BUILD)/6_final.gds

define eco1_run
	@mkdir -p $(ECO1_LOGS); start=$$(date +%s); $(1) > $(ECO1_LOGS)/$(2).log 2>&1; status=$$?; \
	  echo "[wge_top_eco1] $(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(ECO1_LOGS)/$(2).log; exit $$status; fi
endef

# patched copy of the RTL and the bench
$(ECO1_STAMPS)/src: top-force
	$(call top_digest,$(wildcard rtl/*.sv tb/*.sv tb/*/*) $(ECO1_PATCHES),,patch --version)

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@touch $@
	@echo "[wge_top_eco1] $(ECO1_SRC): rtl and tb with $(ECO1_PATCHES)"

# Synthesis of the patched copy, with the released top's synthesis script and settings, in a make of its own
# whose stamps decide whether it runs again. Its netlist is no target here, because within that make it is the
# top's own synthesis target.
eco1-synth: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO1_BUILD)/synth TOP_RTL_FILES="$(ECO1_RTL_FILES)"

# The routed database before fill must be release 1.0's, instance for instance and net for net.
$(ECO1_STAMPS)/fingerprint: $(ECO1_BASE) $(ECO1_FINGERPRINT) scripts/fingerprint.py
	@mkdir -p $(@D)
	$(call eco1_run,openroad -python -exit scripts/fingerprint.py --db $(ECO1_BASE) --check $(ECO1_FINGERPRINT),0_fingerprint)
	@tail -n 1 $(ECO1_LOGS)/0_fingerprint.log
	@touch $@

# fingerprint of release 1.0, written from a clean rebuild at the release commit
eco1-fingerprint-write: $(ECO1_BASE)
	openroad -python -exit scripts/fingerprint.py --db $(ECO1_BASE) --write $(ECO1_FINGERPRINT)

# new registers and their logic, copied from the patched netlist, placed in free sites and stitched into scan
ECO1_EDIT_INPUTS = $(ECO1_BASE) $(ECO1_BUILD)/synth/1_synth.v $(TOP_LOGS)/3_place.log scripts/eco1_edit.py flow/top_extract.tcl
$(ECO1_STAMPS)/edit: $(ECO1_STAMPS)/fingerprint eco1-synth top-force
	$(call top_digest,$(ECO1_EDIT_INPUTS),,openroad -version)

$(ECO1_BUILD)/6_eco1_1_edit.odb: $(ECO1_STAMPS)/edit
	$(call eco1_run,openroad -python -exit scripts/eco1_edit.py --db $(ECO1_BASE) \
	  --patched $(ECO1_BUILD)/synth/1_synth.v --out $@ --plan $(ECO1_BUILD)/6_eco1_1_edit.json \
	  --stitch-in $(TOP_LOGS)/3_place.log --stitch-out $(ECO1_BUILD)/6_eco1_1_edit.stitch,6_eco1_1_edit)
	@grep -h '^eco1_edit: [0-9]' $(ECO1_LOGS)/6_eco1_1_edit.log
	@ln -sfn $(abspath $(ECO1_BASE)) $(ECO1_BUILD)/6_eco1_0_base.odb
	$(call eco1_run,env TOP_BUILD=$(ECO1_BUILD) TOP_ECO_IN=6_eco1_0_base $(TOP_OPENROAD) flow/top_extract.tcl,6_eco1_1_extract)

# repair of the new nets, their guides and their route, each in a session of its own
ECO1_ROUTE_INPUTS = $(ECO1_BUILD)/6_eco1_1_edit.odb $(ECO1_BUILD)/6_eco1_0_base.spef flow/eco1.tcl \
  scripts/eco1_spef.py scripts/eco1_wire_type.py scripts/eco1_wires.py $(TOP_LATE_SETUP)
$(ECO1_STAMPS)/route: $(ECO1_BUILD)/6_eco1_1_edit.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(ECO1_ROUTE_INPUTS),"$(ECO1_SETUP_MARGIN_PS)" "$(ECO1_HOLD_MARGIN_PS)" "$(ECO1_CLOCK_PADS)" "$(ECO1_ROUTE_ITERATIONS)" \
	  $(TOP_ECO_SETTINGS),openroad -version)

$(ECO1_BUILD)/6_eco1_4_route.odb: $(ECO1_STAMPS)/route
	$(call eco1_run,env ECO1_STEP=repair $(TOP_OPENROAD) flow/eco1.tcl,6_eco1_2_repair)
	$(call eco1_run,env ECO1_STEP=guides $(TOP_OPENROAD) flow/eco1.tcl,6_eco1_3_guides)
	$(call eco1_run,openroad -python -exit scripts/eco1_wire_type.py --db $(ECO1_BUILD)/6_eco1_2_repair.odb \
	  --out $(ECO1_BUILD)/6_eco1_3_fixed.odb --type FIXED --skip $(ECO1_BUILD)/6_eco1_2_repair.nets,6_eco1_3_fixed)
	$(call eco1_run,env ECO1_STEP=route TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_OPENROAD) flow/eco1.tcl,6_eco1_4_route)
	$(call eco1_run,env ECO1_STEP=join $(TOP_OPENROAD) flow/eco1.tcl,6_eco1_4_join)
	$(call eco1_run,openroad -python -exit scripts/eco1_wire_type.py --db $(ECO1_BUILD)/6_eco1_4_joined.odb \
	  --out $@ --type ROUTED,6_eco1_4_routed)
	$(call eco1_run,openroad -python -exit scripts/eco1_wires.py --base $(ECO1_BASE) --routed $@ \
	  --plan $(ECO1_BUILD)/6_eco1_1_edit.json --nets $(ECO1_BUILD)/6_eco1_2_repair.nets \
	  --report $(ECO1_BUILD)/6_eco1_4_wires.txt,6_eco1_4_wires)
	@grep -h '^eco1' $(ECO1_LOGS)/6_eco1_2_repair.log $(ECO1_LOGS)/6_eco1_3_guides.log $(ECO1_LOGS)/6_eco1_4_route.log \
	  $(ECO1_LOGS)/6_eco1_4_join.log
	@grep -h '^branch net\|^nets with\|^released nets\|^ECO1_WIRES' $(ECO1_BUILD)/6_eco1_4_wires.txt

# fill, final views, GDS and own timing, by the released top's stages
ECO1_FINAL_INPUTS = $(ECO1_BUILD)/6_eco1_4_route.odb flow/top_fill.tcl flow/top_slew.tcl flow/port_nets.tcl \
  flow/top_final.tcl flow/top_timing.tcl flow/top_gds.py $(TOP_LATE_SETUP) $(wildcard $(TOP_TILE_GDS))
$(ECO1_STAMPS)/final: $(ECO1_BUILD)/6_eco1_4_route.odb $(TOP_PATCHED_LIBS) top-force
	$(call top_digest,$(ECO1_FINAL_INPUTS),"$(TOP_FILL_CELLS)" "$(TOP_FILL_SLEW_PS)" "$(TOP_FILL_SLEW_HOLD_PS)" "$(TOP_TILE_GDS)",openroad -version; klayout -v)

ECO1_ENV = TOP_BUILD=$(ECO1_BUILD) TOP_ROUTED=$(ECO1_BUILD)/6_eco1_4_route.odb
$(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.gds &: $(ECO1_STAMPS)/final
	@mkdir -p $(ECO1_BUILD)/logs
	$(call eco1_run,env $(ECO1_ENV) $(TOP_OPENROAD) flow/top_fill.tcl,6_3_fill)
	$(call eco1_run,env $(ECO1_ENV) $(TOP_OPENROAD) flow/top_final.tcl,6_4_final)
	$(call eco1_run,env $(ECO1_ENV) klayout -zz -r flow/top_gds.py,6_5_gds)
	$(call eco1_run,env $(ECO1_ENV) TOP_TIMING_MODE=func $(TOP_OPENROAD) flow/top_timing.tcl,6_6_timing_func)
	$(call eco1_run,env $(ECO1_ENV) TOP_TIMING_MODE=shift $(TOP_OPENROAD) flow/top_timing.tcl,6_7_timing_shift)
	@grep -h '^fill\|^final\|^gds' $(ECO1_LOGS)/6_3_fill.log $(ECO1_LOGS)/6_4_final.log $(ECO1_LOGS)/6_5_gds.log \
	  $(ECO1_LOGS)/6_6_timing_func.log $(ECO1_LOGS)/6_7_timing_shift.log

# port-register clock arrival, paths between clk and s_axi_aclk and the top's worst slack, before and after the ECO
.PHONY: eco1-compare
eco1-compare: $(ECO1_BUILD)/reports/6_eco1_compare.after.txt

$(ECO1_BUILD)/reports/6_eco1_compare.after.txt: $(ECO1_BUILD)/6_final.odb flow/eco1_compare.tcl
	$(call eco1_run,env ECO1_COMPARE=before $(TOP_OPENROAD) flow/eco1_compare.tcl,6_eco1_5_compare_before)
	$(call eco1_run,env ECO1_COMPARE=after $(TOP_OPENROAD) flow/eco1_compare.tcl,6_eco1_5_compare_after)

# picture of the ECO's corner of the top around u_axil.open_reg: released cells pale, new gates, delay cells, clock
# pads and new and changed registers in colour, and the wires of the nets that the ECO routed
.PHONY: eco1-picture
eco1-picture: $(ECO1_BUILD)/6_final.odb
	$(call eco1_run,openroad -python -exit scripts/eco1_shapes.py $(ECO1_BUILD)/6_final.odb \
	  $(ECO1_BUILD)/6_eco1_2_repair.nets $(ECO1_BUILD)/6_eco1_1_edit.json $(ECO1_BUILD)/6_eco1_6_shapes.json,6_eco1_6_shapes)
	$(call eco1_run,klayout -zz -r flow/eco1_picture.py -rd shapes=$(ECO1_BUILD)/6_eco1_6_shapes.json \
	  -rd image=$(ECO1_BUILD)/6_eco1_picture.png -rd width=900,6_eco1_6_picture)
	@grep -h '^eco1_shapes' $(ECO1_LOGS)/6_eco1_6_shapes.log

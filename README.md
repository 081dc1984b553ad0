# Scup-WGE

Scup-WGE is the FP8 weight-gradient GEMM engine of a training accelerator. It computes dW = dY^T X with output
gradients in E5M2 and im2col-lowered activations in E4M3, reduced in FP32 over batch and pixels, at 512 MACs per cycle.
It is built on ASAP7 for 1.125 GHz (888.9 ps) at SS, as sixteen instances of one hardened tile (`wge_tile`) in a row
under a top level (`wge_top`) that holds the sequencer, 26 SRAM macros, the read-modify-write adders and the
AXI4-Lite and stream interfaces.

![wge_top after detailed routing, run U](runs/wge_top_routed.png)

## Releases

Releases are named by their commit.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | e93118b | both levels, from run U | `wge_tile` and `wge_top` `SIGNOFF PASS` in run U and in their release runs (28 and 30 checks, `runs/release-tile.txt`, `runs/release-top.txt`); `make handoff` read back with READ_BACK PASS at both levels |
| 1.1 | not made yet | ECO 1 on release 1.0's layout: `STATUS.NONFINITE` and `CONFIG.REVISION` (`doc/specification.rst`, section Non-finite results), and the AXI4-Lite ready signals low from the first `s_axi_aclk` edge that samples `rst_n` low (section Resets) | ECO run 6 at 8df4208: `wge_top_eco1` `SIGNOFF PASS` with `--record` (30 checks) and again with the record compared (31 checks); the tile keeps release 1.0's sign-off; no release run yet |

Release 1.0 is signed off at both levels. In run U, `make signoff` in a clean clone on an empty build folder,
`wge_tile` and `wge_top` each ended `SIGNOFF PASS`, and every one of the project's own checks passed. The run started
at 78acef6 and was picked up again at fada3d0, after three stale rows had been taken out of `signoff/pending`. Between
the two commits only records, the read-back script and the pending list changed, so every flow stage and the tile's
sign-off were kept by their content stamps, and the top's sign-off and the project's checks ran again
(`runs/top-closure.rst`, section "Run U"). `make handoff` wrote the hand-off views of both levels into
`build/handoff/` from the databases that the two sign-off runs judged, and the read-back script passed on every view
(`runs/top-closure.rst`, section "Release 1.0"). The specification is `doc/specification.rst`, with the ports and
registers in `doc/interface.rst`.

ECO 1 is the state of this repository. Its RTL and bench are patches in `eco/` that make
applies to a copy, so `rtl/`, `tb/`, `constraints/` and the flow's stages are still those of release 1.0, and
`make top-final` rebuilds release 1.0's top. The ECO runs on the released top's routed database before fill, after a
check against the fingerprint of release 1.0 (`eco/wge_top_1.0.fingerprint`), and has its own sign-off
configuration, `signoff/wge_top_eco1.toml`. The fingerprint was written from a clean rebuild at e93118b and was seen
to fail on the databases of that rebuild's earlier stages.

ECO 1 is signed off on ECO run 6 (`runs/eco1.rst`, sections "ECO run 6" and "Sign-off of ECO run 6"), made by
`make eco1-final` at 8df4208 on a clean rebuild of release 1.0 whose routed top matched the fingerprint. The repair
times every released net on the released top's extraction and only the ECO's new and changed nets on estimates,
and gives `u_axil.open_reg`, which samples `rst_n` at the end of the west reset line, nine clock pads as the
request registers have theirs (`doc/floorplan_top.rst`, section ECO 1). `signoff run signoff/wge_top_eco1.toml
--record` on it ended `SIGNOFF PASS` with 30 checks passed and wrote the ECO's figures into `runs/signoff.csv`, and a
second run that compared them with that record ended `SIGNOFF PASS` with 31; `signoff/pending` is empty. The project's own checks pass on its top: scan shift simulation of every chain,
four-state reset simulation of the patched RTL, SLVT share 9.1% and the floorplan checks (`runs/check-*.txt`).

| ECO 1 (ECO run 6) | Specification | Measured | Source |
|---|---|---|---|
| Change | the ECO's plan | 128 cells added (83 of the edit, 7 slew buffers, 9 clock pads, 29 hold delay cells), 6 gates removed, 0 cells moved, 261 nets rerouted; every released wire and every wire of the six clock leaves and six scan enable nets that gained a branch kept | sign-off `goals`, `frozen`; `ECO1_WIRES PASS` |
| Timing | 0 at sign-off | setup +2.2 ps at SS (`rst_n` into `reset_request_west_n_reg`), +114.8 ps at FF; hold +5.6 ps at FF (`u_egress.entry[162]_reg` into `reset_request_east_n_reg/SI`) and +13.0 ps at SS; `shift` met; 48,896 endpoints | sign-off `slack` |
| Clocks | port registers within 5% of the period of their mean; slew 60 ps at TT | `clk` 36.4 ps at SS (limit 44.4 ps), `s_axi_aclk` 7.0 ps, `u_axil.open_reg` clocked apart on purpose; slew 46.9 ps | sign-off `clocks` |
| Layout | clean | router 0 violations, DRC, LVS, routing and parasitics pass; IR drop VSS 1.63%, VDD 1.43%; 465.6 mW at TT | sign-off |
| Bench on the patched RTL | every run passes | 16 of 16 items, gate level 24 of 24, coverage and mutants pass | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Flat timing across the levels | met | `func` at SS setup +3.0 ps and hold +13.0 ps, at FF hold +1.1 ps (tile to top); `shift` met; `s_axi_aclk` registers 664.2 ps mean at SS; reports in `runs/timing/` | `make flat-timing`, `make clock-report` |

Release 1.1 needs every fix to pass in one uninterrupted `make signoff` from a clean checkout.

## Status

The table gives release 1.0 (commit e93118b). Figures that rest on the SRAM views are estimates, because those views
are typical only. Timing is at SS for setup and at FF for hold, in `func` unless named, with 5% derate and 27 ps
(setup) and 8 ps (hold) uncertainty. Every figure is from run U (fada3d0, flows of 78acef6); earlier runs are in
`runs/index.rst`. The flat timing and clock reports now in `runs/timing/` are those of ECO run 6 (table above).

| Target | Specification | Measured, run U | Source |
|---|---|---|---|
| Sustained rate | 128.0 MACs per column per cycle (512 per cycle) | 128.0 (512.0), at both levels | sign-off `bench` |
| Bench | every run passes | tile 13 of 13 items, top 14 of 14 items; at gate level on both levels' netlists (`gatesim`) | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90% lines and branches; mutants killed | tile 97.0% lines, 96.9% branches, 100% of mutants and 95% of control mutants caught; the top's four survivors are in `doc/verification.rst` | sign-off `coverage`, `mutants` |
| Tile cells | planned 25,000, ceiling 50,000 | 30,914 after synthesis, 33,925 placed after the tree and repair | tile sign-off |
| Tile timing | 0 at sign-off | setup +4.5 ps, hold +4.9 ps, `shift` setup +1,397.8 ps | tile sign-off |
| Tile outline | about 1:3.5 at 58% | core 45.252 x 158.760 um (1:3.51), die 46.332 x 159.840 um (7,405.7 um2), 57.8% at the start, 64.0% routed | tile sign-off |
| Tile clock tree | | insertion 256.9 ps at SS and 147.2 ps at FF with the SDC's BUFx2 on `clk`, skew 37.0 ps, slew 53.1 ps at TT (limit 60 ps) | tile sign-off |
| Tile layout | clean | 0 router markers, 0 DRC markers beyond the stock set, LVS passes, IR drop 0.47% (limit 1%), 16.6 mW | tile sign-off |
| Stage balance after routing | within 130 ps | 68.4 ps (c2 773.7 ps, s5 705.3 ps) | `make stage-balance` |
| Top's own cells | planned 17,000, ceiling 34,000 | 23,683 after synthesis, 28,870 placed, 32,661 routed (4,934.3 um2) | top flow, top sign-off |
| Top timing | 0 at sign-off | setup +3.0 ps (`rst_n` into `reset_request_west_n_reg`), hold +5.6 ps at FF and +13.6 ps at TT (`u_egress.entry[162]_reg` into `reset_request_east_n_reg/SI`); `shift` setup +1,686.5 ps; 48,872 endpoints | top sign-off `slack` |
| Top electrical | slew 320 ps at SS | 0 pins over (worst 303.7 ps at `bank_release_rank[52]_reg/D`), every signal port buffered | top sign-off `electrical` |
| Top clocks | clock slew 60 ps at TT; port registers within 5% of the period of their mean | `clk` port registers within 36.5 ps at SS (limit 44.4 ps), `s_axi_aclk` within 6.8 ps, clock slew 46.9 ps at TT | top sign-off `clocks` |
| Top routing | clean | detailed route 0 violations, both repair passes on the routed database 0 violations and no net open; routing, LVS and DRC pass | top flow, top sign-off |
| Top outline and channels | long strip, channels at most 12 um | die 981.018 x 231.120 um (226,733 um2, goal at most 226,800 um2), channels 6.804 um | `make checks` |
| Static IR drop at the top | 2% | VSS 1.63% (11.4 mV), VDD 1.43% (10.0 mV), both at `psum_bank[5]` | top sign-off `ir` |
| Power | | 465.6 mW at TT on the workload, 435.7 mW of it in the tiles and SRAMs (each tile counted with its own sign-off run's 16.6 mW) | top sign-off `power` |
| SLVT share | at most 32% | 3.1% in the routed tile, 9.1% in the routed top | `make checks` |
| Scan shift simulation | every chain shifts | the tile's 4 chains of 899 pass on its final netlist; the top's 9 chains pass on its final netlist (chains 0 to 3 of 14,384 flip-flops through all 16 tiles, chains 4 to 8 of 1,422, 1,478, 1,465, 1,534 and 88), 631 clock gates open in every shift cycle | `make checks` |
| Four-state reset simulation | no control output unknown | passes after 4- and 16-cycle resets, 27 outputs known in every cycle | `make checks` |
| Flat timing across the levels | met | `func` at SS setup +4.2 ps and hold +12.0 ps, at FF hold +1.1 ps (tile 15 into `u_rmw.a_sum`); `shift` at SS and FF met (setup +1,686.5 ps, hold +1.1 ps); tile to tile, top to tile and tile to top meet in both modes | `make flat-timing` |
| Clock insertion across the levels | | `clk` registers of both levels 629.0 ps mean at SS (tiles 613.3 to 640.7 ps), `s_axi_aclk` registers 661.6 ps; at FF 403.4 ps and 422.1 ps | `make clock-report` |
| Sign-off of the tile | SIGNOFF PASS | `SIGNOFF PASS`, 27 checks passed (lock and die-area goal included) | `make signoff-tile` |
| Sign-off of the top | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks passed (routing, LVS, DRC, IR drop, clocks, levels and the die-area goal among them) | `make signoff-top` |

Release 1.0 and ECO run 6 were signed off with an empty `signoff/pending`. The runs
that led here, and the misses that each of them left, are in `runs/index.rst` and `runs/top-closure.rst`.

## RTL freeze

The RTL is frozen at commit 5909037, whose column rebalance was the last change that the runs called for. The tile's
signed-off layout and the top's run D are built from it, and the top's sign-off misses (the clock groups' balance,
slew, port buffers and IR drop) are layout work. At freeze the tile's die measures 46.332 x 159.840 um (7,405.7 um2)
at 64.0% utilization after routing (57.8% at the floorplan), and the top's die 981.018 x 231.120 um (226,733 um2).
From here on an RTL change needs a reason from a report, a review or a failing test.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, test-case check, `signoff run --only lock,design,bench` on the tile, release 1.0's top and ECO 1's top, with coverage and mutants on ECO 1's, the tile flow through detailed placement and its floorplan check, the top's synthesis and floorplan, and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level to GDS, one database per stage in `build/wge_tile/` and `build/wge_top/` (earlier stages: `tile-dplace`, `tile-cts`, `tile-route`, `top-dplace`, `top-cts`, `top-route`) |
| `make signoff` | both levels from a clean checkout to GDS, release 1.0's top and ECO 1 on it, `signoff run` on `wge_tile` (beside the top's flow) and on `wge_top_eco1`, each compared with the committed record `runs/signoff.csv`, then the project's own checks on the tile and the ECO's top side by side; a stage or sign-off run whose inputs are unchanged is not repeated, so a stopped run picks up where it ended; hours, outside CI |
| `make signoff-top` | release 1.0's top sign-off (`signoff/wge_top.toml`) |
| `make signoff-record` | sign-off of `wge_tile` and `wge_top_eco1` again with `--record`, which writes their figures into `runs/signoff.csv` |
| `make eco1-src`, `make eco1-synth` | the patched copy of the RTL and bench in `build/wge_top_eco1/src/`, and its synthesis, the ECO's equivalence reference |
| `make eco1-fingerprint` | compares release 1.0's routed top before fill with `eco/wge_top_1.0.fingerprint` (`make eco1-fingerprint-write` writes it) |
| `make eco1-route`, `make eco1-final` | ECO 1 on release 1.0's routed top: edit, repair of the ECO's nets, guides, route of the changed nets and of each new register's clock branch with every released wire fixed, the wire check, then fill, final views, GDS and timing in `build/wge_top_eco1/` (`doc/floorplan_top.rst`, section ECO 1) |
| `make eco1-compare` | the top's worst slack, the paths between `clk` and `s_axi_aclk` and the clock arrival at the port registers, before and after the ECO, at SS and FF |
| `make sims` | the lockstep runs of the top's surviving mutants (`sim-lockstep`) and a tile with `act_valid` low (`sim-act-valid`), with reports in `runs/` |
| `make top-eco` | repair on the routed top, part of `make top-final` (`TOP_ECO=0` leaves it out): extraction in a session of its own, clock trims, clock slew, the reset input's lines, driver upsizing for slew and repairs on the extraction, route guides for the new nets from a global route of a wireless copy, then the detailed route of the changed nets (`runs/top-closure.rst`) |
| `make handoff` | for `wge_tile` and the ECO's top (`HANDOFF_TOP_LEVEL=wge_top HANDOFF_TOP_BUILD=build/wge_top` for release 1.0's), GDS, LEF, Liberty at SS and FF (the top's written on its extraction), netlists, SPEF, the SDC of each level, mode and corner with every port budget's reference register named (`scripts/resolved_sdc.tcl`), and the stage-balance report in `build/handoff/`, from the databases that the last sign-off run of each level read, then `scripts/read_back.py` on every view; on run U both levels read back with READ_BACK PASS (`doc/verification.rst`) |
| `make checks` | scan shift simulation of both levels, four-state reset simulation, SLVT share, floorplan checks (`doc/verification.rst`) |
| `make flat-timing`, `make stage-balance`, `make clock-report` | flat timing across both levels, stage balance of the routed tile, clock insertion across the levels (`doc/timing_checks.rst`) |
| `make cases` | writes `tests/cases/` again from the reference model |
| `make model-test` | the reference model's unit tests |

`make test` ends with a line `N passed, N failed` and its logs are in `build/ci/`.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository, and
`build/` holds every generated file.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, and the simulation models of the SRAM macros in `tb/macros/` |
| `model/` | bit-exact reference model, its unit tests and the test-case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Yosys and OpenROAD stages, OpenDB scripts and the project's own checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | the RTL and bench patches of ECO 1 and the fingerprint of release 1.0's top |
| `sim/` | simulations outside sign-off: lockstep runs of surviving mutants, a tile with `act_valid` low |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, numerics, datapath, bank schedule, floorplans, constraints, verification, design review, integration |
| `runs/` | run table and records, report excerpts and layout pictures |

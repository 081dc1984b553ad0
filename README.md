# Scup-WGE

Scup-WGE is the FP8 weight-gradient GEMM engine of a training accelerator. It computes dW = dY^T X with output
gradients in E5M2 and im2col-lowered activations in E4M3, reduced in FP32 over batch and pixels, at 512 MACs per cycle.
It is built on ASAP7 for 1.125 GHz (888.9 ps) at SS, as sixteen instances of one hardened tile (`wge_tile`) in a row
under a top level (`wge_top`) that holds the sequencer, 26 SRAM macros, the read-modify-write adders and the
AXI4-Lite and stream interfaces.

![wge_top after detailed routing, run S](runs/wge_top_routed.png)

The figures below come from run S: `make signoff` in the project's checkout on an empty build folder, at efd9fbc
(flows of 7180dd3; `runs/top-closure.rst`, section "Run S"). The tile is signed off: its sign-off run ends
`SIGNOFF PASS`. The top is not signed off: its sign-off run ends `SIGNOFF OPEN`, with three items open in
`signoff/pending`: setup at SS misses by 5.3 ps on `rst_n` into the east reset request register, hold at FF by
16.7 ps on one scan hop into a register on an SRAM clock tap, and two pins exceed 320 ps of slew at SS. All three
were made by the route after the repair on the routed database, which the repair had timed on estimated wires.
Flat timing across both levels also misses hold at FF by 8.2 ps from tile 15 into the top, which the tile's FF view
hides from the top's sign-off. Run T, the next `make signoff`, did not reach a final top database (see Status).
Run U (`make signoff` in a clean clone of 78acef6) signed the tile off again with the same figures, and the tile's
release run (`signoff run signoff/wge_tile.toml --release`) ended `SIGNOFF PASS` with 28 checks
(`runs/release-tile.txt`); its top reached GDS with both repair passes routed clean. On run U's final layout the top's own timing on the
extraction meets (setup +4.0 ps at SS, hold +5.6 ps at FF, no slew violation), and the top's sign-off passed every
item that run S's three pending rows covered, so it failed those rows as stale and ended `SIGNOFF FAIL` with 27 checks passed (sign-off setup +3.0 ps,
hold +5.6 ps). The rows are removed, and the top's sign-off has not yet run without them, so the top
is not signed off (`runs/top-closure.rst`, section "Run U"). Release 1.0 has not been made. The RTL is frozen at commit 5909037 (see below). The specification is
`doc/specification.rst`, with the ports and registers in `doc/interface.rst`.

## Status

Figures that rest on the SRAM views are estimates, because those views are typical only. Timing is at SS for setup
and at FF for hold, in `func` unless named, with 5% derate and 27 ps (setup) and 8 ps (hold) uncertainty. Every figure
is from run S unless the row says otherwise; earlier runs are in `runs/index.rst`.

| Target | Specification | Measured, run S | Source |
|---|---|---|---|
| Sustained rate | 128.0 MACs per column per cycle (512 per cycle) | 128.0 (512.0), at both levels | sign-off `bench` |
| Bench | every run passes | tile 13 of 13 items, top 14 of 14 items; at gate level on both levels' netlists (`gatesim`) | sign-off `bench`, `gatesim` |
| Coverage and mutants | 90% lines and branches; mutants killed | tile 97.0% lines, 96.9% branches, 100% of mutants and 95% of control mutants caught; the top's survivors are listed in `doc/verification.rst` | sign-off `coverage`, `mutants` |
| Tile cells | planned 25,000, ceiling 50,000 | 30,914 after synthesis, 33,925 placed after the tree and repair | tile sign-off |
| Tile timing | 0 at sign-off | setup +4.5 ps, hold +4.9 ps, `shift` setup +1,397.8 ps | tile sign-off |
| Tile outline | about 1:3.5 at 58% | core 45.252 x 158.760 um (1:3.51), die 46.332 x 159.840 um (7,405.7 um2), 57.8% at the start, 64.0% routed | tile sign-off |
| Tile clock tree | | insertion 256.9 ps at SS and 147.2 ps at FF with the SDC's BUFx2 on `clk`, skew 37.0 ps, slew 53.1 ps at TT (limit 60 ps); from the `clk` pin with no driver, as the top drives it: 203.0 ps at SS and 126.9 ps at FF | tile sign-off; tile views |
| Tile layout | clean | 0 router markers, 0 DRC markers beyond the stock set, LVS passes, IR drop 0.47% (limit 1%), 16.6 mW | tile sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (lock and die-area goal included) | `make signoff-tile` |
| Stage balance after routing | within 130 ps | 68.4 ps (c2 773.7 ps, s5 705.3 ps) | `make stage-balance` on the tile's sign-off outputs |
| Top's own cells | planned 17,000, ceiling 34,000 | 23,683 after synthesis, 28,870 placed, 32,417 routed (4,909 um2, SLVT 9.1%) | top flow |
| Top timing, run U | 0 at sign-off | own timing on the final extraction: setup +4.0 ps at SS, hold +5.6 ps at FF and +12.0 ps at SS, `shift` hold +5.6 ps; the top's sign-off `slack` passed every timing item and failed only on the stale pending rows | `6_4_final.log`, top sign-off `slack` |
| Top timing | 0 at sign-off | setup -5.3 ps (`rst_n` into `reset_request_east_n_reg`, 2 of 24,256 endpoints), hold -16.7 ps at FF and -5.0 ps at TT (`grad_bus_addr[11]_reg` into `bank_release_rank[46]_reg/SI`), both in `func` and `shift`; open in `signoff/pending` | top sign-off `slack` |
| Top electrical | slew 320 ps at SS | 2 pins over (`hold20955/Y` 332.1 ps, `_24372_/Y` 323.1 ps); open in `signoff/pending`; every signal port buffered | top sign-off `electrical` |
| Top clocks | clock slew 60 ps at TT; port registers within 5% of the period of their mean | passes 16 of 16 items; the three reset request registers are clocked late on purpose (`timing.offset`) | top sign-off `clocks` |
| Top routing | clean | detailed route 0 violations (2,358 s); repair on the routed database: 729 cells new or changed, 2,066 nets released and 3,903 SRAM nets routed again, 0 violations, no net open; routing, LVS and DRC pass | top flow, top sign-off |
| Top outline and channels | long strip, channels at most 12 um | die 981.018 x 231.120 um (226,733 um2, goal at most 226,800 um2), channels 6.804 um | `make checks` |
| Static IR drop at the top | 2% | VSS 1.63% (11.4 mV), VDD 1.43% (10.0 mV), both at `psum_bank[5]` | top sign-off `ir` |
| Power | | 465.5 mW at TT on the workload, 435.7 mW of it in the tiles and SRAMs (each tile counted with its own sign-off run's 16.6 mW) | top sign-off `power` |
| SLVT share | at most 32% | 3.1% in the routed tile, 9.1% in the routed top | `make checks` |
| Scan shift simulation | every chain shifts | the tile's 4 chains of 899 pass on its final netlist; the top's 9 chains pass on its final netlist (chains 0 to 3 of 14,384 flip-flops through all 16 tiles, chains 4 to 8 of 1,422, 1,478, 1,465, 1,534 and 88) | `make checks` |
| Four-state reset simulation | no control output unknown | passes after 4- and 16-cycle resets, 27 outputs known in every cycle | `make checks` |
| Flat timing across the levels | met | `func` SS setup -5.5 ps and FF hold -16.7 ps on the top's own two misses; tile to top hold at FF -8.2 ps (TNS -72.8 ps, tile 15 into `u_rmw.a_sum`), which the tile's FF view hides from the top's sign-off; tile to tile, top to tile and `shift` at SS meet (hold +4.9 ps at SS); open in `signoff/pending` | `make flat-timing` |
| Sign-off of the top | SIGNOFF PASS | `SIGNOFF OPEN`: 27 checks pass (routing, LVS, DRC, IR drop, clocks, levels and the die-area goal among them); slack and electrical are open on the three rows of `signoff/pending` | `make signoff-top` |

Each open item stands in `signoff/pending` with its figure. The project's own checks that miss are listed there under
keys without a colon. Run T (`make signoff` in a clean clone of 86514f0, with a second repair pass on the routed
database) did not replace run S's figures: its tile ended `SIGNOFF PASS` again with the same figures, but the route
of the top's second repair pass ended with 436 router violations, so the top had no final database to sign off
(`runs/top-closure.rst`, section "Run T"). The rows of `signoff/pending` keep run S's figures, with run T's.

## RTL freeze

The RTL is frozen at commit 5909037, whose column rebalance was the last change that the runs called for. The tile's
signed-off layout and the top's run D are built from it, and the top's sign-off misses (the clock groups' balance,
slew, port buffers and IR drop) are layout work. At freeze the tile's die measures 46.332 x 159.840 um (7,405.7 um2)
at 64.0% utilization after routing (57.8% at the floorplan), and the top's die 981.018 x 231.120 um (226,733 um2).
From here on an RTL change needs a reason from a report, a review or a failing test.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, test-case check, `signoff run --only lock,design,bench` at both levels with coverage and mutants at the top, the tile flow through detailed placement and its floorplan check, the top's synthesis and floorplan, and `signoff run --early` at both levels |
| `make tile-final`, `make top-final` | each level to GDS, one database per stage in `build/wge_tile/` and `build/wge_top/` (earlier stages: `tile-dplace`, `tile-cts`, `tile-route`, `top-dplace`, `top-cts`, `top-route`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (`signoff-tile` beside the top's flow, then `signoff-top`), then the project's own checks side by side; a stage or sign-off run whose inputs are unchanged is not repeated, so a stopped run picks up where it ended; hours, outside CI |
| `make top-eco` | repair on the routed top, part of `make top-final` (`TOP_ECO=0` leaves it out): extraction in a session of its own, clock trims, clock slew, the reset input's lines, driver upsizing for slew and repairs on the extraction, route guides for the new nets from a global route of a wireless copy, then the detailed route of the changed nets (`runs/top-closure.rst`) |
| `make handoff` | GDS, LEF, Liberty at SS and FF (the top's written on its extraction), netlists, SPEF, the SDC of each level, mode and corner with every port budget's reference register named (`scripts/resolved_sdc.tcl`), and the stage-balance report in `build/handoff/`, from the databases that the last sign-off run of each level read, then `scripts/read_back.py` on every view; on run S both levels read back with READ_BACK PASS (`doc/verification.rst`) |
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
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, numerics, datapath, bank schedule, floorplans, constraints, verification, design review, integration |
| `runs/` | run table and records, report excerpts and layout pictures |

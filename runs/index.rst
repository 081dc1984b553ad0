Runs
====

Each row is one flow run that decided something. Setup is at SS and hold at FF, in ``func``, with 5% derate and
27 ps (setup) and 8 ps (hold) uncertainty. Up to detailed placement the clocks are ideal and the wires estimated
from placement; from the clock tree on the clocks are propagated, and wires come from placement, global routes or
extraction as the stage allows. Figures that rest on the SRAM views are estimates, because those views are typical
only. The records give the report lines, the cause and the fix.

.. list-table:: Run table
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``make tile-synth`` (first synthesis, default ABC script)
     - b0b90d1
     - wge_tile
     - synthesis
     - -84.8 (no wires)
     - -1,130
     - not run
     - not run
     - not run
     - 3,371.3 (26,670 cells)
     - *Floorplan of wge_tile*
   * - ``make tile-dplace``, default ABC script with RVT cells
     - b0b90d1
     - wge_tile
     - detailed placement
     - -189.2
     - -24,346
     - not run
     - not run
     - not run
     - 3,728.7
     - *Placement timing of wge_tile*
   * - ``make tile-dplace``, delay-driven ABC script, LVT and SLVT, setup repair
     - e3c911d
     - wge_tile
     - detailed placement
     - +10.7
     - 0
     - not run
     - not run
     - not run
     - 4,087.4 (29,466 cells)
     - *Placement timing of wge_tile*
   * - ``make top-dplace``, first run on the tile views of b0b90d1
     - 1f4f63d
     - wge_top
     - detailed placement
     - -345.2
     - -25,105
     - not run
     - not run
     - not run
     - 4,213 (top's own cells)
     - *Placement timing of wge_top*
   * - ``make top-dplace``, registered handshakes, kept reset copies, delay-driven ABC script
     - 67731e8
     - wge_top
     - detailed placement
     - +38.3
     - 0
     - not run
     - not run
     - not run
     - 4,315 (27,283 placed cells)
     - *Placement timing of wge_top*
   * - ``make tile-dplace``, ``scan_en`` buffered inside the tile
     - fae8141
     - wge_tile
     - detailed placement
     - +10.7
     - 0
     - not run
     - not run
     - not run
     - 4,155.4 (29,785 cells)
     - *Placement timing of wge_tile*
   * - ``make top-dplace`` on the tile views of fae8141
     - fae8141
     - wge_top
     - detailed placement
     - +29.8
     - 0
     - not run
     - not run
     - not run
     - 4,323 (27,737 placed cells)
     - *Floorplan of wge_top*
   * - ``make tile-route``, clock routed on M2 to M6
     - 3a23545 (settings before the fix)
     - wge_tile
     - global route
     - -6.3
     - not kept
     - -20.6 (823 hold buffers, not converged)
     - 0
     - not run
     - not kept
     - *Clock tree and routing of wge_tile*
   * - ``make tile-final``, clock routed on M4 to M6
     - 3a23545
     - wge_tile
     - GDS
     - +8.6
     - 0
     - +1.1
     - 0
     - 0 router markers
     - 4,579.0 (33,920 cells)
     - *Clock tree and routing of wge_tile*
   * - ``signoff run signoff/wge_tile.toml --record``
     - 3a23545
     - wge_tile
     - sign-off, SIGNOFF OPEN
     - +8.3
     - 0
     - +1.1
     - 0
     - 0 beyond the stock set
     - 4,579.0
     - *Sign-off of wge_tile, first whole run*
   * - ``make top-route`` on the placed tile's views (``TOP_BUILD=build/top_dev``)
     - db4e7e7
     - wge_top
     - detailed route, stopped
     - -35.0 (global route)
     - -326
     - -70.9
     - 0
     - 8,758 markers at 90% of the first pass
     - not kept (36,844 top cells)
     - *Clock tree and routing of wge_top*
   * - ``make tile-dplace``, column stages rebalanced
     - 5909037
     - wge_tile
     - detailed placement
     - +4.9
     - 0
     - not timed
     - not run
     - not run
     - 30,118 cells
     - *Stage rebalance of the column*
   * - ``make top-route`` on the routed tile's views, stopped after global route (run A, density 0.6)
     - 5909037 (settings before the last change)
     - wge_top
     - global route
     - -71.7
     - -175
     - -71.6
     - 0
     - not run
     - 37,509 top cells
     - *Clock tree and routing of wge_top*
   * - ``make top-route`` on the routed tile's views, stopped after global route (run B, density 0.4, delay cells)
     - 5909037
     - wge_top
     - global route
     - -187.7
     - -1,196
     - -102.5
     - 0
     - not run
     - 33,680 top cells
     - *Clock tree and routing of wge_top*
   * - ``make tile-final``, rebalanced column, input buffers, bus ports
     - 82aee7b
     - wge_tile
     - GDS
     - +3.7 (own timing), +4.5 (sign-off)
     - 0
     - +4.9
     - 0
     - 0 router, 0 beyond the stock set
     - 4,555.9 (33,925 cells)
     - *Rebuild of wge_tile with the rebalanced column*
   * - ``signoff run signoff/wge_tile.toml --record``, second run
     - c2a7a1b
     - wge_tile
     - sign-off: ``SIGNOFF PASS``
     - +4.5
     - 0
     - +4.9
     - 0
     - 0
     - 4,555.9
     - *Rebuild of wge_tile with the rebalanced column*
   * - ``make top-route TOP_TILE_VIEWS=build/tile_views_est`` (run C, chains by clock branch, density 0.6)
     - 82aee7b
     - wge_top
     - detailed route, 0 violations, database lost
     - -87.8 (global route)
     - -162
     - -74.2
     - 0
     - 0 router markers
     - 31,214 top cells
     - *Clock tree and routing of wge_top*
   * - ``make top-final TOP_TILE_VIEWS=build/tile_views_est`` (run C, second route on 12 threads)
     - 9ef7927
     - wge_top
     - GDS; sign-off cut off by the machine's stop
     - -143.7 (own timing, extracted)
     - not kept
     - -87.3
     - 0
     - 0 router markers
     - run C's cells
     - *Clock tree and routing of wge_top*
   * - ``make tile-final``, rebuilt in an empty build folder
     - bfd5303
     - wge_tile
     - GDS
     - +3.7 (own timing), +4.5 (sign-off)
     - 0
     - +4.9
     - 0
     - 0 router, 0 beyond the stock set
     - 4,555.9 (33,925 cells)
     - *Rebuild of wge_tile with the rebalanced column*
   * - ``make top-final`` on the rebuilt tile's views (run D, incremental global route with hold repair)
     - 0f89a86
     - wge_top
     - GDS
     - -15.5 (own timing, extracted); -63.8 at global route
     - -44
     - -34.8
     - 0
     - 0 router markers
     - 4,916 (32,154 top cells)
     - *Clock tree and routing of wge_top*
   * - ``signoff run signoff/wge_top.toml --record -j 8`` on run D
     - 0f89a86
     - wge_top
     - sign-off: ``SIGNOFF FAIL`` (crossings, ir, slack, clocks, electrical)
     - -15.5
     - -44
     - -34.8
     - 0
     - 0 beyond the stock set (476 of 2,376 windows)
     - 4,916 (32,154 top cells)
     - *Sign-off of wge_top*
   * - ``make top-final`` (run E: cloned clock gates, trims at the tree and at global route, port buffers, rows short
       of the halos)
     - 2321b98
     - wge_top
     - GDS
     - -37.1 (own timing, extracted; ``rst_n`` into the east reset copy); -109.1 at global route
     - -54
     - -30.6 (+3.0 at global route)
     - 0
     - 0 router markers
     - 4,874 (31,964 top cells)
     - *Closure of wge_top*
   * - ``make top-final`` (run F: repair on run E's routed database, with clock trims, clock-pin splits and the
       reset input's lines on the extraction)
     - 1917792
     - wge_top
     - GDS
     - +6.0 (own timing, extracted)
     - 0
     - +1.4
     - 0
     - 0 router markers
     - 4,889 (32,071 top cells)
     - *Closure of wge_top*, section "Run F: repair on the routed database"
   * - ``make top-final TOP_ECO=1`` (run H: run F's repair with driver upsizing and route guides for the new nets,
       on run E's routed database)
     - 4e7bd61
     - wge_top
     - GDS
     - -28.0 (own timing, extracted; ``rst_n`` into the west reset copy)
     - -28
     - +1.6
     - 0
     - 0 router markers, 0 nets open
     - 4,892 (32,071 top cells)
     - *Closure of wge_top*, section "Run H: the repair on the routed database with route guides"
   * - ``make signoff`` from an empty build folder (run R), restarted after the fix of 16e97e4
     - ac63c9d, 16e97e4
     - wge_tile, wge_top
     - tile: sign-off, ``SIGNOFF PASS``; top: global route (detailed route stopped with the session)
     - tile +4.5; top -39.1 (global route, ``rst_n`` into the east reset copy)
     - tile 0; top -42.9
     - tile +4.9; top +1.7
     - 0
     - tile 0
     - tile 4,555.9; top 28,870 cells placed
     - *Closure of wge_top*, section "Run R: make signoff from an empty build folder"
   * - ``make signoff`` from an empty build folder in the project's checkout (run S), restarted at the repair on the
       routed database after b6f0fb0 and 7180dd3
     - ec9c585 to efd9fbc
     - wge_tile, wge_top
     - both: GDS and sign-off; tile ``SIGNOFF PASS``, top misses three items (setup, hold, slew)
     - tile +4.5; top -5.3 (sign-off; ``rst_n`` into the east reset request register)
     - tile 0; top -9.4
     - tile +4.9; top -16.7 (scan hop into a register on an SRAM clock tap)
     - 0
     - 0 router markers, 0 nets open, DRC and LVS pass
     - tile 4,555.9; top 4,909 (32,417 top cells)
     - *Closure of wge_top*, section "Run S: make signoff from an empty build folder"
   * - ``make signoff`` from an empty build folder in a clean clone (run T), with the second repair pass and the hold
       views
     - 86514f0, 941d927
     - wge_tile, wge_top
     - tile: sign-off, ``SIGNOFF PASS``; top: the second repair pass's route ended with 436 router violations, so the
       top has no final database and its sign-off and flat timing did not judge a layout
     - tile +4.5; top -6.0 (own timing on the first pass's extraction), +10.8 (second pass, changed nets estimated)
     - tile 0; top -10.5 (first pass)
     - tile +4.9; top -16.7 (first pass), +10.0 (second pass, estimated)
     - 0
     - first pass 0 router markers; second pass 436 after its third route
     - tile 4,555.9; top 4,934 (32,659 top cells, second pass)
     - *Closure of wge_top*, section "Run T: make signoff with a second repair pass"
   * - ``make signoff`` from an empty build folder in a clean clone (run U), with every kept net of a reached SRAM
       taken up before each repair route; picked up again at fada3d0 with the stale pending rows removed; the
       release runs of both levels on its results
     - 78acef6, fada3d0
     - wge_tile, wge_top
     - both: GDS, ``SIGNOFF PASS`` (tile 27 checks, top 29 checks), every project check passes, flat timing meets,
       ``signoff/pending`` empty; release runs ``SIGNOFF PASS`` (tile 28, top 30 checks), hand-off views read back
       with READ_BACK PASS; release 1.0
     - tile +4.5; top +3.0 (sign-off), flat +4.2
     - tile 0; top 0
     - tile +4.9; top +5.6 (sign-off, FF), flat +1.1 (FF)
     - 0
     - top detailed route and both repair passes 0 router markers, 0 nets open; DRC and LVS pass
     - tile 4,555.9; top 4,934.3 (32,661 top cells)
     - *Closure of wge_top*, section "Run U: make signoff with every kept net of a reached SRAM taken up"
   * - Clean rebuild of release 1.0 (``make tile-final top-synth``, then ``make top-final`` to ``6_2_eco2.odb``)
       in a clone of e93118b on an empty build folder, for the fingerprint of ECO 1, and the tile's sign-off on it
     - e93118b; tile sign-off 24423cc
     - wge_tile, wge_top
     - top routed database before fill, both repair passes routed clean; fingerprint written, matches it and fails
       on the first repair pass's database; tile ``SIGNOFF PASS`` (28 checks, record compared)
     - tile +4.5
     - tile 0
     - tile +4.9
     - not read
     - top detailed route and both repair passes 0 violations
     - tile 4,555.9
     - *ECO 1 on wge_top*, section "Clean rebuild of release 1.0"
   * - Trial of ``make eco1-route`` on that rebuild's ``6_2_route.odb`` (the route before the release's repair
       passes), fingerprint step skipped
     - 3faf230 (flow/eco1.tcl with the targeted hold loop)
     - wge_top (ECO 1)
     - edit, repair and guides; detailed route of the changed nets stopped in its second pass (467 markers at 60%)
     - ECO endpoints +187.1 (estimated)
     - not read
     - ECO endpoints +15.2 at FF (estimated)
     - not read
     - route not finished
     - 83 cells added, 5 removed, 23 repair cells
     - *ECO 1 on wge_top*, section "Trial of the ECO flow"
   * - ECO run 1 on the rebuilt ``6_2_eco2.odb`` (branches from the anchor pins, released wires FIXED)
     - 25035d0
     - wge_top (ECO 1)
     - route 0 markers; ``ECO1_WIRES FAIL``: the six leaves had lost their wires in the repair's global route
     - not read
     - not read
     - not read
     - not read
     - 0 router markers
     - 83 cells added, 5 removed
     - *ECO 1 on wge_top*, section "ECO run 1: the leaves lost their wires"
   * - ECO run 2, the leaves kept out of the repair's global route
     - 25035d0 with the repair fix of ea8798a's first part
     - wge_top (ECO 1)
     - GDS; 220 nets routed, every released wire and leaf wire kept (``ECO1_WIRES PASS``); own timing misses setup
       on ``m_res_ready`` into ``job_rank[3].nonfinite_in_reg``
     - -16.5 (own timing, SS)
     - -16.5
     - +5.6 (own timing, FF)
     - not read
     - 0 router markers
     - 107 cells added (24 by the repair), 5 removed; 32,763 cells, 4,945 um2
     - *ECO 1 on wge_top*, section "ECO run 2"
   * - ECO run 3, repair on placement estimates (without the scan enable branches and the M2 rule)
     - ea8798a
     - wge_top (ECO 1)
     - GDS and own timing; 13 repair cells, 203 nets routed, every released wire kept; hold misses at FF on two new
       endpoints; not signed off
     - +2.4 (own timing, SS)
     - 0.0
     - -18.5, TNS -37.2 (own timing, FF)
     - not read
     - 0 router markers
     - not read
     - *ECO 1 on wge_top*, section "ECO run 3: repair on placement estimates"
   * - ECO run 4 on a clean rebuild of release 1.0 (main's flow, new machine): the AXI4-Lite ready gate, scan enable
       branches, the M2 rule, gate sizing and hold on the path's own input
     - 8c932f0
     - wge_top (ECO 1)
     - GDS; 127 cells added (44 hold delay cells), 6 removed, 250 nets routed, every released, leaf and scan enable
       wire kept (``ECO1_WIRES PASS``); sign-off passes parasitics and LVS items, misses slack; project checks pass
     - -101.0 (sign-off, SS, ``rst_n`` into ``u_axil.open_reg``)
     - -101.0
     - -14.9 (sign-off, FF)
     - not read
     - 0 router markers
     - 32,782 cells, 4,947 um2
     - *ECO 1 on wge_top*, section "ECO run 4: the AXI4-Lite ready gate, scan enable branches and the M2 rule"
   * - ECO run 5: the repair on the released extraction with the ECO's nets estimated, eight clock pads on
       ``u_axil.open_reg``
     - 8df4208 without the port sampler's scan input as an endpoint and with the sizing before the pads
     - wge_top (ECO 1)
     - GDS; 124 cells added (26 hold delay cells, 8 pads), 6 removed, 248 nets routed, ``ECO1_WIRES PASS``
     - +0.1 (own, SS, ``rst_n`` into ``reset_request_west_n_reg``)
     - 0
     - -39.0 (own, FF, ``u_axil.aw_full_reg`` into ``u_axil.open_reg/SI``)
     - not read
     - 0 router markers
     - 32,779 cells, 4,947 um2
     - *ECO 1 on wge_top*, section "ECO run 5: the repair on the released extraction, and clock pads on the ready
       register"
   * - ECO run 6: the port sampler's scan input an ECO endpoint, pads before sizing, nine pads on
       ``u_axil.open_reg``; its sign-off with ``--record``
     - 8df4208
     - wge_top (ECO 1)
     - GDS; 128 cells added (29 hold delay cells, 9 pads), 6 removed, 253 nets routed, ``ECO1_WIRES PASS``;
       ``SIGNOFF PASS`` (30 checks, figures recorded), then ``SIGNOFF PASS`` again with the record compared (31
       checks); project checks and flat timing pass
     - +2.2 (sign-off, SS, ``rst_n`` into ``reset_request_west_n_reg``)
     - 0
     - +5.6 (sign-off, FF)
     - not read
     - 0 router markers; DRC, LVS and routing pass
     - 32,783 cells, 4,947 um2
     - *ECO 1 on wge_top*, sections "ECO run 6" and "Sign-off of ECO run 6"

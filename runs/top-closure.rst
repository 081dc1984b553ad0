Closure of wge_top
==================

Run E is the first closure run of the top after run D (*Clock tree and routing of wge_top*, *Sign-off of wge_top*).
It is ``make top-final TOP_THREADS=8`` (12 threads for detailed routing) with the flow of commit 2321b98 on the
routed tile's views of commit bfd5303, in the same build folder as run D's synthesis, whose stamp was unchanged. It
is routed clean and streamed to GDS, and its own timing on the extraction misses setup, hold and slew (below).

Causes and fixes
----------------

Static IR drop on VSS. Run D's worst 2,000 VSS nodes lay, 1,780 of them, on one row edge at y = 68.04 um, the top row
of the logic band under the tiles' halo. Reading the grid there showed the VSS rail at 68.031 to 68.049 um with M3 via
stacks at every M5 strap on the rows below and none on that rail: the M5 VSS straps end at 67.617 um, at the last M6
VSS strap, because the generator stops them at the tiles' halo (68.04 um) and the rail straddles it. The VDD rail one
row lower was reached (its straps run on to 67.793 um). The rows now stop one row short of every macro halo in y
(``flow/top_pdn.tcl``). The row cutter takes each macro's own halo, so the halos are widened by one row for the cut
and set back before the grid is built. On run E's floorplan the last rail under the tiles is VDD at 67.77 um, reached
by the straps, and the core lost 27,514 of 4,445,494 sites.

Port buffers. ``buffer_ports -inputs -outputs`` now runs after the scan chains are stitched, with ``scan_en`` released
from case analysis, and inserted 374 input and 180 output buffers. A stage check (``check_port_buffers``) fails a
stage where a switching signal port meets anything but one buffer, inverter or delay cell. On run D's placed database
it flagged 387 of 560 ports. Holding the buffers with dont_touch stopped ``repair_design`` (RSZ-3006 on the nets that
they load), so they are not held, and the check runs at the placement and global-route stages instead. At global
route it flagged 368 inputs whose hold repair had put a delay cell (``HB4xp67``) between the pin and the buffer; the
check was widened to delay cells, which are buffers, and the stage's database was taken as written, because the check
reads the database and does not change it.

Clock tree. Three causes were read off run D's tree:

- Clock gates whose registers spread along the strip. The 266 registers of the ``region_rank[3]`` write gate spread
  over 177 um and arrived 63 ps apart at SS, those of the ``pair[7]`` gradient gate over 173 um. A gate whose registers
  spread more than 60 um is now cloned once for each trunk leaf that its registers are nearest to (12 clones in run
  E), each clone with the gate's enable and test inputs and a group of its own.
- Registers far from their tree buffer. Four ``pair[7]`` gradient registers sat 105 um from their leaf buffer, at
  79.3 ps of clock slew at TT. Every register or macro more than 45 um from its tree buffer is now moved to a
  ``BUFx4`` amid such registers (4 in run E). A first version also moved the tree's own buffers and put a whole leaf
  of the west tap one level deeper (35 ps late); it was corrected before the run.
- Balance on placement estimates only. The tile groups were measured at their root buffer's input instead of their
  clock pin, and the pad counts rested on assumed pad delays. Tiles are now measured at their pin, two trim rounds
  with measured arrivals follow the pads, and the global-route stage trims again on the routed clock before any
  repair, routing the changed clock nets in the router's incremental mode.

Slew on nets that the last global route did not finish. The incremental global route opened after a repair only
reroutes what the legalizer moves, so a net whose pins a repair changed kept a route that missed some of them (run D,
``job_blocks_rank[58]_reg/D`` at 955.7 ps). Every net whose pins changed is now disconnected and connected again at
one pin after each repair, which marks it for a full route, and ``repair_design`` runs once more on the final routes.

Hold margin at global route. A margin of 20 ps, taken from run D's 24 ps between the global-route and the extracted
hold at FF, found 6,010 endpoints, and the repair had not finished its first pass after 35 minutes on global-route
parasitics. The margin stays at 5 ps, and the rest is left to a repair on the routed database.

Stage figures
-------------

.. list-table:: Stage figures, run E (setup at SS, hold at FF, ``func``)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (ps)
     - Hold WNS, TNS (ps)
     - Slew violations
   * - ``3_place``, placement wires
     - 27,930 (4,310 um2)
     - +25.3, 0
     - not timed
     - 0
   * - ``5_2_cts_repair``
     - 31,566 (SLVT 10.0%)
     - -16.7, -16.7
     - +2.9, 0
     - 0
   * - ``6_1_grt``, before trims and repair
     - 31,566
     - -81.1, -2,060
     - -95.5, -15,579
     -
   * - ``6_1_grt``, after trims
     - 31,566
     - -104.0, -763
     - -31.7, -1,227
     -
   * - ``6_1_grt``
     - 31,964 (4,874 um2, SLVT 9.9%)
     - -109.1, -387
     - +3.0, 0
     - 0
   * - ``6_final``, extracted
     - 31,964 (4,874 um2)
     - -37.1, -54
     - -30.6, -3,213
     - 128

At global route the hold at FF before any repair improved from -104.0 ps (run D) to -95.5 ps, and to -31.7 ps once
the groups were trimmed. Run D's global-route stage ended at -63.8 ps of setup, +6.1 ps of hold at SS and -12.1 ps at
FF with 37 slew violations; run E's ends at -109.1 ps, +14.8 ps and +3.0 ps with none.

Detailed routing converged in seven passes (13,266, 1,659, 809, 25, 3, 3 and 0 violations) in 6,177 s on 12
threads, with a peak of 16.7 GB, while the CI ran beside it for the first half hour. Fill covered all 4,417,980
sites with 2,015,919 fillers beside 32,372 taps, and the GDS (247 MB) carries the tile's GDS. From
``build/wge_top/logs/6_6_timing_func.log``::

   final func ss setup WNS -37.1 ps, TNS -54.3 ps, hold WNS 3.9 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 72.4 ps, TNS 0.0 ps, hold WNS -30.6 ps, TNS -3212.5 ps (extracted)
   final func electrical: 128 slew, 0 capacitance, 0 fanout violations

Extraction took back what global route had given. Hold at FF fell from +3.0 ps to -30.6 ps, now on SRAM data inputs:
``act_write_data[239]_reg`` into ``pair[6].set[0]``, an SRAM that needs 50 ps of hold on its inputs and whose clock
tap received three trim pads at global route. The 128 slew violations (up to 372 ps against 320 ps) are on nets that global
route estimated within the limit. Both are what the repair on the routed database is for. In run D the same stage
read -15.5 ps, -34.8 ps (TNS -112) and 104.

The worst setup path at global route is ``rst_n`` into ``reset_request_east_n_reg``: the reset enters at the middle of
the south edge with 400 ps of input budget and runs some 480 um to the east end through four buffers (430 ps at SS),
so it misses whatever the clock does. The west copy and ``reset_request_n_reg`` (-84.3 ps) have the same cause. A
register stage near the pin, from which the copies at both ends are taken, is the fix; it changes the RTL and the
reset latency, so it is left to the next change of the RTL with this report as its reason. On the extraction the same
path is the worst at -37.1 ps.

Clock balance
-------------

.. list-table:: Group means against the tiles' register mean (ps), ``clk`` at SS and FF
   :header-rows: 1

   * - Where
     - Tile registers SS
     - Register groups SS
     - Tile registers FF
     - Register groups FF
   * - ``5_1_cts``, placement wires, after trims
     - 637.5
     - -12.0 to +7.5
     - 388.5
     - -5.3 to +10.1
   * - ``6_1_grt``, global routes, before trims
     - 700.9
     - -73.7 to +50.9
     - 445.6
     - -66.6 to +54.2
   * - ``6_1_grt``, after trims and repair
     - 705.2
     - -20.9 to +18.5
     - 448.0
     - -18.2 to +44.0

The routed clock is 63 ps slower at SS than the placement estimate, and its groups spread 125 ps before the trims.
After two rounds (24 and 23 pads added, 46 and 1 taken out) every register group lies within 21 ps of the tiles'
mean at SS, and all but one within 19 ps at FF. The group at +44 ps at FF (``clock_gate_27``, four registers) is
late at FF and not at SS, so no whole number of pads serves both corners. Within the groups the registers still
spread: at the tree stage the top's ``clk`` registers spanned 594.6 to 679.7 ps at SS (85.1 ps), against 549.6 to
658.2 ps (108.6 ps) in run D. The SRAM groups stay 40 ps early at FF by design and 65 to 105 ps early at SS.

Repair on the routed database
-----------------------------

The first trial failed because it extracted in the same session before routing: extraction rewrites
the wires that it reads and drops the router's patches (on run D's routed database 4,376,683 wire entries and 63,667
patches before, 1,971,598 and none after), so the router saw every net as broken (371,545 violations). The stage is
now ``flow/top_extract.tcl``, which extracts in a session of its own and writes only the SPEF, and
``flow/top_eco.tcl`` in two sessions, the repair and the route. On run D the repair took setup from -15.5 to +1.5 ps
and hold at FF from -34.8 to +5.1 ps with 228 nets to route, but the router's first pass on 3 threads took 1 h 55 min
and ended at 2,038 violations, and the later passes were not run. Run F below is the first routed result of the stage.

Sign-off checks on run E
------------------------

``signoff run signoff/wge_top.toml --only slack,clocks,electrical,ir --out build/signoff/wge_top_E -j 8`` on run E's
final database, which is no sign-off run::

   FAIL  electrical   9 of 14 items passed, 1598 s
           fail pending/port_buffers: nothing fails under the pending row wge_top:electrical:port_buffers: remove the row
           fail slew/func/SS: 116 pins over; worst _25369_/Y 0.3721 ns (at most 0.32), _26132_/Y 0.3651 ns (at most 0.32)
           fail slew/func/FF: 12 pins over; worst _29039_/A1 0.3294 ns (at most 0.32), _29061_/A1 0.3291 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 1599 s
           fail setup/func/SS: -0.036029 ns (at least 0), rst_n to reset_request_east_n_reg/D; 5 of 24256 endpoints miss
           fail hold/func/TT: -0.011759 ns (at least 0), act_write_data[239]_reg/QN to pair[6].set[0].u_bank.u_ram/wd_in[239]
           fail hold/func/FF: -0.030559 ns (at least 0), act_write_data[239]_reg/QN to pair[6].set[0].u_bank.u_ram/wd_in[239]; 454 of 24256 endpoints miss

   OPEN  clocks       13 of 16 items passed, 2989 s
           fail port_skew/func/SS/clk: 0.044638 ns (at most 0.044445), psum_bank[0].u_bank.write_data[1]_reg/CLK at 0.6517, mean 0.6071; 1 of 1821 port registers over
           fail slew/func/TT: 68.834 ps (at most 60), act_write_data[93]_reg/CLK; 2 of 5987 pins over
   FAIL  ir           2 of 3 items passed, 3532 s
           fail pending/drop/VSS: nothing fails under the pending row wge_top:ir:drop/VSS: remove the row

Every switching port now has its buffer, and VSS drops 1.63% (11.4 mV, at ``psum_bank[5]``) and VDD 1.43% against
2%, so the port-buffer and VSS rows left the pending list. Sign-off's setup and hold agree with the flow's own timing
within 1.1 ps.

.. list-table:: Sign-off figures, run D and run E
   :header-rows: 1

   * - Item
     - Run D
     - Run E
   * - VSS static drop
     - 3.19%
     - 1.63%
   * - ports without a buffer
     - 13
     - 0
   * - port skew, ``clk`` at SS (limit 44.4 ps)
     - 46.4 ps, 106 of 1,821 registers over
     - 44.6 ps, 1 register over; TT and FF pass
   * - clock slew at TT (limit 60 ps)
     - 79.3 ps, 10 pins
     - 68.8 ps, 2 pins
   * - mean ``s_axi_aclk`` register arrival less ``clk`` at SS, FF
     - -73 ps at SS (flat clock report)
     - +31.9 ps, -0.4 ps
   * - setup at SS
     - -15.5 ps
     - -36.0 ps (reset input)
   * - hold at FF
     - -34.8 ps, 17 endpoints
     - -30.6 ps, 454 endpoints
   * - slew pins over 320 ps at SS
     - 104
     - 116

The clock figures come from the register groups' trims on the routed clock. The ``s_axi_aclk`` tree now arrives 31.9
ps after the ``clk`` registers' mean at SS and with it at FF, because it was trimmed toward the tiles' register mean,
which lies above the top's own mean at SS. Setup, hold and slew are worse than in run D and are left to the repair on
the routed database and to the reset input's register stage.

Run F: repair on the routed database
------------------------------------

Run F is ``make top-final TOP_THREADS=8`` with the flow of commit 1917792 (records at 95c4606), in run E's build
folder. Every stage up to ``6_2_route`` had unchanged inputs and was kept, so run F is run E's routed database
repaired by the new stage ``6_2_eco`` (extraction 49 s, repair 321 s, route 5,177 s on 12 threads), then fill,
final and timing.

Three causes were read off run E's extraction before the stage was written:

- The clock groups moved between global route and extraction, each by its own mix of cells and wire. The long pads
  of a group run out and back on neighbouring tracks (``clock_pad_71_1`` and ``clock_pad_71_0`` drive 105 um and
  108 um of M6 side by side, with 12.2 fF of coupling between them), and the SRAM tap of ``pair[6]`` came 44.7 ps
  after its launching register at FF on the extraction against 17.3 ps on global route. A fit of the extracted
  capacitance to the routed lengths of all 38,672 nets gave 2% more capacitance in total than the platform's layer
  values (M6 +15%, M7 +28%, M2 -10%), so the layer values alone do not explain the shift. The trims therefore moved
  to the extraction.
- ``repair_design`` and the later repairs did not see the reset input's path as a wire problem: after the port
  buffer, four buffers drove some 150 um each, with 137.4 ps and 105.9 ps stages and 179.9 ps of slew at the east
  copy's D pin, while its clock arrived 90.9 ps before that of the input budget's reference register (early against
  late arrival, with the 5% derate).
- The two clock pins over 60 ps of slew at TT (``act_write_data[93]_reg/CLK``, 72.3 ps at SS) sit at the end of 42 um
  of wire from their leaf buffer, so their slew is the wire's.

What the stage does is described in *Floorplan of wge_top*, section "Repair on the routed database". From
``build/wge_top/logs/6_2_eco_repair.log``::

   eco before ss setup WNS -37.1 ps, TNS -54.3 ps, hold WNS 3.9 ps, TNS 0.0 ps (extracted)
   eco before ff setup WNS 72.4 ps, TNS 0.0 ps, hold WNS -30.6 ps, TNS -3212.5 ps (extracted)
   eco balance before trims SS: tile registers 627.6 ps, registers groups -42.5 to +11.3, memory groups -104.8 to -44.2
   eco balance before trims FF: tile registers 388.2 ps, registers groups -15.7 to +11.0, memory groups -53.0 to -10.5
   clock trim: target SS 627.6 ps, FF 388.2 ps, 45 pads added, 12 removed
   eco balance after trims SS: tile registers 629.6 ps, registers groups -16.0 to +9.3, memory groups -130.4 to -68.2
   eco balance after trims FF: tile registers 389.2 ps, registers groups -8.2 to +14.4, memory groups -58.4 to -17.7
   eco clock slew: 22 register clock pins over 55 ps, 3 buffers
   eco reset lines: 7 buffers taken out, 17 repeaters for 3 registers
   eco repaired ss setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco repaired ff setup WNS 139.2 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco cells 159 new or changed, 358 nets to route

.. list-table:: Run F by step (setup at SS, hold at FF, ``func``)
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS, TNS (ps)
   * - run E on the extraction
     - -37.1
     - -30.6, -3,212.5
   * - after the clock trims
     - -39.6
     - -5.0, -22.3
   * - after the reset input's lines
     - -9.4
     - -5.0, -22.3
   * - after setup and hold repair
     - +1.4
     - +5.0, 0
   * - ``6_final``, extracted again
     - +6.0
     - +1.4, 0

Two first attempts were stopped in the repair session and are not in the table. Splitting slow clock pins with the
tiles and SRAMs counted as registers put a ``BUFx4`` in front of macro clock pins (46 pins, hold at FF -112.9 ps), and
the macros are now left out. Opening global route's incremental mode before the trims made ``repair_timing`` stop on
a pin with no route (GRT-0703), and the mode now opens after every edit.

The router kept the design's wires. It ended in seven passes (1,686, 329, 291, 2, 1, 1 and 0 violations) in 83 min
on 12 threads, with a peak of 17.3 GB, and so took most of a full route's time, because its passes visit the whole
die. Of run E's 38,695 nets, 38,295 have exactly the same wire shapes after the route, 381 differ (the 358 nets that
the repair released and 23 neighbours), 19 were removed and 126 are new (compared shape by shape on ``6_2_route.odb``
and ``6_2_eco.odb`` in an OpenDB script of the session, not kept). Fill covered every site, and the GDS was streamed
with the tile's layout. From ``6_6_timing_func.log`` and ``6_7_timing_shift.log``::

   final func ss setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 193.0 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps (extracted)
   final func electrical: 69 slew, 0 capacitance, 0 fanout violations
   final shift ss setup WNS 1566.4 ps, TNS 0.0 ps, hold WNS 3.5 ps, TNS 0.0 ps (extracted)
   final shift ff setup WNS 1909.7 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps (extracted)

On the final extraction the worst register clock pin has 51.8 ps of slew at SS, the clock mean of the top's
registers is 625.8 ps at SS, and ``psum_bank[0].u_bank.write_data[1]_reg``, run E's worst port register, lies 43.1 ps
after it (measured with the constraints' own arrival procedure in a session of the flow, not by sign-off).

The figures above time 126 nets without wires, see the sign-off run below.

Slew is left. The 69 pins over 320 ps at SS (worst 342.6 ps, ``_26241_``, an ``AO22x1`` driving
``pair[1].act_word[8]`` over 53 um to two tiles) were already over in run E. ``repair_design`` on the same
extraction found 202 nets over its margin, resized 2 drivers and inserted no buffer, because it sizes against its
own wire estimate and not the extraction. A step that swaps each driver over 300 ps at SS for the next larger cell of
its function, and times each round on the extraction, left no pin over the limit on run F's final database (251
swaps in three rounds, setup and hold unchanged). It is in the flow from commit 835c8e1. Its run (run G, on a copy
of the build) upsized 248 drivers and released 1,119 nets, and was stopped during the route once the open nets below
were found, because it has the same fault.

Sign-off of run F
~~~~~~~~~~~~~~~~~

``make signoff-top`` at commit 95c4606 (``signoff run signoff/wge_top.toml --out build/signoff/wge_top -j 8
--record``, 8,000 s) on run F, beside ``make signoff-tile`` on the tile of bfd5303 (``SIGNOFF PASS``, 27 checks)::

   FAIL  lvs          6 of 7 items passed, 4068 s
           fail opens: 126 of 38804 nets open: net20281 (hold20285/Y on M1 at 645.311 61.326 um does not reach _18471_/A), ...
   FAIL  parasitics   0 of 3 items passed, 5189 s
           fail SS: 126 of 38779 loaded nets have no or partial parasitics (unrouted or open?): reset_line_net_020225, ...
   OPEN  electrical   11 of 13 items passed, 5189 s
           fail slew/func/SS: 69 pins over; worst _26241_/Y 0.3426 ns (at most 0.32), _25290_/Y 0.3416 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 5190 s
   PASS  clocks       16 of 16 items passed, 6412 s
   PASS  ir           2 of 2 items passed, 6776 s
   FAIL  routing      5 of 6 items passed, 7872 s
           fail opens: 126 of 38802 signal nets open: net20281 (hold20285/Y on M1 at 645.311 61.524 um does not reach _18471_/A), ...
   PASS  drc          3 of 3 items passed, 7999 s
   SIGNOFF FAIL wge_top (not signed off): 25 passed; failed: routing, lvs, parasitics; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The 126 open nets are exactly the nets that the repair created. The incremental global route, opened on a database
with detailed routes, routed the existing nets whose pins had changed but wrote no guide for a new net, and the
detailed router does not route a net without guides and does not count it as a violation. The flow's own timing and
sign-off's slack and clocks therefore time those nets without wires: the reset input's 17 repeaters, 45 trim pads,
3 clock-pin buffers and the hold and slew buffers. Opening the incremental mode before the first edit, so that it
learns of the new nets as they are made, stopped the repair on the first trim pad (GRT-0703), and a fresh session
that disconnected and connected the 126 nets again left them without guides too. A global route from the start of
run F's routed database with every wire taken up in memory gave all 126 nets guides (1,204 boxes), and the guides,
added to the routed database with ``odb::dbGuide_create``, left no net without guides (both run in a session of
their own on ``6_2_eco.odb``). The stage now has that as a guides session between the repair and the route, fails
the route on any net of two pins or more that still has no guides, and fails after the detailed route on any such
net without wires; the last check finds the 126 nets on run F's routed database. The guides session has not been
through a detailed route, so the stage stays off the default path.

Everything else passes. Hold at FF is +1.4 ps (``region_rank[2].write_rank.set_reg`` into ``pair[4].set[1]``),
setup at SS +5.7 ps (``s_act_valid`` into ``u_act_ingress.count[3]_reg``), and every mode and corner meets. The
clock checks pass for the first time.

.. list-table:: Sign-off figures, runs D, E and F
   :header-rows: 1

   * - Item
     - Run D
     - Run E
     - Run F
   * - port skew, ``clk`` at SS (limit 44.4 ps)
     - 46.4 ps, 106 registers over
     - 44.6 ps, 1 register over
     - 43.1 ps, none over (mean 625.8 ps)
   * - clock slew at TT (limit 60 ps)
     - 79.3 ps, 10 pins
     - 68.8 ps, 2 pins
     - 47.3 ps
   * - ``s_axi_aclk`` port skew at SS (limit 88.9 ps)
     - not recorded
     - 6.0 ps
     - 6.0 ps
   * - setup at SS
     - -15.5 ps
     - -36.0 ps
     - +5.7 ps, with 126 nets unwired
   * - hold at FF
     - -34.8 ps
     - -30.6 ps
     - +1.4 ps, with 126 nets unwired
   * - slew pins over 320 ps at SS
     - 104
     - 116
     - 69
   * - VSS and VDD static drop (limit 2%)
     - 3.19%, 1.43%
     - 1.63%, 1.43%
     - 1.63%, 1.43%
   * - open nets
     - 0
     - 0
     - 126
   * - power at TT on the workload
     - 463.6 mW
     - not run
     - 464.8 mW

The project's own checks were run on run F's final netlist and databases (``make checks`` at 95c4606): the scan
shift simulation of both levels (the top's nine chains through all sixteen tiles), the four-state reset simulation,
the SLVT share (9.8% at the top) and the floorplan checks all pass.

Flat timing (``make -j4 flat-timing FLAT_THREADS=3`` on the sign-off run's netlists and SPEF, ``runs/timing``)
fails in every session, first because 126 loaded drivers have no parasitics. Beside that it finds setup at SS of
-28.1 ps on five top-to-tile paths (``pair[0].u_ctl.read_select[0]_reg`` into tile 0's ``s0_word[103]_reg``), which
the top timed as met through the tile's views; hold at SS of -34.3 ps from ``scan_in[5]`` into
``u_act_ingress.entry[1529]_reg/SI``, where sign-off reads +3.3 ps; and hold at FF of -8.6 ps in ``shift``. The
tile-to-top paths that missed by 16.8 ps in run D now meet by 95.5 ps. The difference on the port path and on the
top-to-tile paths has not been traced.

Flat timing of run F traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three flat misses of run F have two causes, both in the tile's views that the top is built and signed off on
(``scripts/tile_views.tcl``), and neither in the top's layout. The figures come from timer sessions on run F's
sign-off outputs, with the views written again from the same tile database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Figures
   * - The views carried none of the tile's wires.
     - The views session ran ``extract_parasitics`` and never read the result back, so 34,388 of the tile's drivers
       had no parasitics. ``act_word[103]`` showed 0.52 fF of pin capacitance where its wire adds 4.4 fF, and the
       clock pin 4.5 fF where it is 13.6 fF. The top's driver of that pin, an AO22x1, took 135.2 ps through the old
       view and 162.6 ps in flat timing.
   * - Setup and hold were single numbers at 0 ps of input transition, without derates.
     - ``write_timing_model`` times each input's setup and hold at the session's transition and leaves out the 5%
       derate: the setup of ``act_word[103]`` at SS is -56.5 ps at 0 ps and -24.1 ps at 300 ps, and the derate adds
       18.5 ps on average at SS and 10.9 ps at FF. The top's tile pins saw 0 to 376 ps at SS (``act_word`` median
       171 ps).
   * - The tile's clock insertion that the top balances to counted a driver that the top does not have.
     - ``wge_tile.clock.json`` comes from the tile's own timing, whose SDC drives ``clk`` from BUFx2 into the clock
       root's 13.6 fF: mean 256.9 ps at SS and 147.2 ps at FF. From the pin with no driver it is 203.0 and 126.9 ps.
       Balanced to the first, the top's registers ran about 40 ps after the tiles' (flat clock report: tiles' mean
       629 ps, top registers 671.8 ps at SS).
   * - The port hold misses follow from the last.
     - Flat timing takes the port budgets' reference register from the mean over both levels' registers, sign-off
       from the top's alone. With the top's registers late, the flat reference sat 37.5 ps earlier (``scan_in[5]``
       arrives at 643.1 ps flat against 680.7 ps at sign-off), which is the whole SS hold miss of -34.3 ps and the
       FF shift miss of -8.6 ps on ``grad_bank[0].u_bank.write_data[49]_reg``.

Fix (800fb9c, b419d28): the views session writes the extraction and reads it back, and fails on any driver that
loads a cell pin without parasitics. Each input's setup and hold are timed with the derates from an input delay of
0 at 0, 25, 50, 100, 200, 320 and 480 ps of transition and written as tables over ``constrained_pin_transition``
(``flow/timing_model.tcl``). The SS and FF sessions write ``wge_tile.pin_clock.json``, the insertion from the pin,
which the top's clock tree now reads. On run F's worst flat path the new SS view gives -29.8 ps against -28.1 ps
flat; the old view gave +42.2 ps. The hand-off Liberty of the top gets the same tables. Every view up to run H
lacked this, so run I builds the top again from its floorplan on the new views.

Run H: the repair on the routed database with route guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run H is run E's routed database through the repair stage of 4e7bd61 (``make top-final TOP_ECO=1``), which adds
the driver upsizing for slew (835c8e1) and the guides session (4e7bd61) to run F's repair. It is built on the old
tile views, so its timing through the tiles carries the faults above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run F
     - Run H
   * - cells new or changed, nets released
     - 159, 358
     - 407, 1,119 (248 drivers upsized)
   * - nets without guides after the repair
     - 126, left unrouted
     - 126, all given guides by the guides session (1,222 boxes)
   * - detailed route
     - 0 violations, 7 passes, 83 min
     - 0 violations, 7 passes (4,901, 434, 348, 1, 1, 0), 87 min
   * - nets of two pins or more without wires after the route
     - 126
     - 0
   * - own timing on the extraction (``6_final``)
     - setup +6.0 ps at SS, hold +1.4 ps at FF, 69 slew pins
     - setup -28.0 ps at SS (one endpoint), hold +1.6 ps at FF, 1 slew pin (322.2 ps)

``signoff run signoff/wge_top.toml --only routing,lvs,parasitics,electrical,slack,clocks -j 3`` on run H (at
d18010f, 1 h 33 min): routing, LVS and parasitics pass every item and fail only on their stale pending rows
(``nothing fails under the pending row``), which are now taken out; clocks pass 16 of 16; electrical is open on one
pin, ``_24077_/Y`` at 322.2 ps against 320 ps at SS; slack passes 35 of 36 items and misses setup in ``func`` at SS
by 28.0 ps on one endpoint, ``rst_n`` into ``reset_request_west_n_reg``. Its last line::

    figures: wire_length_um=1.0073e+06 period_ns=0.8889 setup_slack_ns=-0.028038 hold_slack_ns=0.001558
    SIGNOFF FAIL wge_top (not signed off): 1 passed; failed: routing, lvs, parasitics, slack; open: electrical

The miss is the reset input's line to the west end. The repair lays its repeaters 80 um apart on the straight line
and times them on estimated wires; routed, the six hops took 77, 70, 45, 40, 34 and 65 ps, and the port's budget
reference moved to a register 94 ps later than the west copy's clock. The same path missed in run E (-37.1 ps, east
copy) and at run I's global route (-39.1 ps, east copy). A placement of each end copy midway between the port and
its loads was tried on a scratch placement: the input path and the copy's own path to the west's output gating then
both missed at placement (-39.3 and -12.2 ps on placed wires against 400 ps budgets each side), so it was not
taken into the flow.

Run R: ``make signoff`` from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run I, the top built again from its floorplan on the new views, was lost with its machine before its ECO route
ended. At its repair step it had read setup +14.1 ps and hold -25.4 ps at FF with 336 slew pins before the repair, and
setup +4.9 ps, hold +5.3 ps and no slew pin after it, on the extraction with the changed nets estimated. Run R is
``make signoff`` on a clean clone of ac63c9d with an empty build folder, the first such run since the flow gained
its stage stamps.

The tile's phase rebuilt the tile in 75 minutes (detailed route 3,214 s), and its sign-off ended ``SIGNOFF PASS``
with 26 checks passed and every figure in ``runs/signoff.csv`` equal to those of the tile run at 95c4606 (setup
+4.5 ps, hold +4.9 ps, 7,405.7 um2, 16.6 mW). The stage balance on its sign-off outputs is again 68.4 ps.

The top's phase stopped before its first stage::

    == top-final signoff-tile
    [wge_top] no placed tile database in build/wge_tile
    make[1]: *** [flow/wge_top.mk:166: build/wge_tile/views/wge_tile.views.digest] Error 1

``TOP_TILE_DB`` is exported and found by a wildcard when it is first expanded. The outer make of ``make signoff``
expanded it for its own recipe, before the tile existed, and every phase's make took the empty value from the
environment instead of looking again. Every earlier ``make signoff`` had started with a tile already built, so it
was not seen. Since 16e97e4 each phase starts without that variable, and the restarted run wrote the views and went
on: the tile's stamps held, and its sign-off was not repeated (``inputs unchanged, the last run ended with status
0``). The top's placement gives 28,870 cells and setup +0.6 ps at SS on placed wires; global route (1,104 s) gives
no overflow, setup -39.1 ps at SS on ``rst_n`` into ``reset_request_east_n_reg``, hold +1.7 ps at FF and 45 slew
pins, the figures of run I. The session ended during the top's detailed route, so run R gives no routed figure for
the top.

A change for the reset lines was tried on a copy of the tile's routed database and not taken. It routed the reset
line nets alone within the top two layers, so that their long runs would not lie on M2 (46.2 ohm/um against
11.9 ohm/um on M6). The global router then stacked each pin's access from M1 to the lowest allowed layer within one
gcell, and the detailed router found no path out of the port buffer's pin on the bottom row (``DRT-0255``) with
M5 to M6 or M4 to M6 allowed, and with the stack guides widened by a gcell on each side. The same copy routed with
M2 to M6 allowed. The top's reset lines start at a port buffer on its south edge in the same way.

Run S: ``make signoff`` from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run S is ``make signoff`` in the project's own checkout on an empty build folder, started at ec9c585 on a machine
that ran the flows about 2.4 times as fast as the one of run R (the tile's detailed route took 1,355 s against
3,214 s, with the same thread counts and the same results). It took up the changes of this session while each
stage that they touch had not started yet, and was restarted once, after the fix of b6f0fb0, at the repair on the
routed database; every stage before it kept its stamp.

The tile rebuilt to the same figures as in run R (the views give an insertion from the clock pin of 203.0 ps at SS
and 126.9 ps at FF, as before), and its sign-off ended ``SIGNOFF PASS`` with 27 checks passed, the lock
comparison included. The top's stages up to global route gave the figures of runs I and R: 28,870 cells placed,
setup -39.1 ps at SS on ``rst_n`` into ``reset_request_east_n_reg``, hold +1.7 ps at FF and 45 slew pins after global
route, no overflow. Detailed route ended with 0 violations in 2,358 s.

Reset request registers clocked late (b89ac75). Three attempts at the reset input's lines had left the west copy
28.0 ps short once routed (runs F and H), and the cause is in the budget: ``rst_n`` counts from the late clock
arrival at the register nearest the mean, while each copy at an end captures on its own early arrival, so the 5%
derate on some 600 ps of shared insertion takes about 60 ps from a line of up to 480 um. The repair on the routed
database now gives a request register whose input keeps less than 40 ps of setup margin on estimated wires
``BUFx2`` pads in front of its clock pin, one at a time, while the paths that it launches keep the margin and one
pad's delay; the sign-off configuration lists the three registers under ``timing.offset``. From
``6_2_eco_repair.log`` of run S::

   eco reset lines: 8 buffers taken out, 16 repeaters for 3 registers
   eco reset offset: reset_request_n_reg, 0 pads, input 108.3 ps, launched paths 109.7 ps
   eco reset offset: reset_request_west_n_reg, 3 pads, input 47.3 ps, launched paths 46.1 ps
   eco reset offset: reset_request_east_n_reg, 2 pads, input 42.8 ps, launched paths 281.5 ps
   eco repaired ss setup WNS 13.0 ps, TNS 0.0 ps, hold WNS 5.3 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco cells 729 new or changed, 2066 nets to route

Route of the repair stopped on an SRAM's pins. The route session stopped three times on pins of
``pair[7].set[0]`` (``wd_in[198]``, ``[199]`` and ``[227]``) with ``DRT-1231`` (no access point) in its third
pass. Each of those nets had kept its wires beside nets that the repair changed, whose new access at pins 48 nm
apart left the kept pin without one. The old recovery took up the one net and routed again from the start (some
25 minutes each), and the third stop ended the stage. Since b6f0fb0 the session takes up, before it routes, every
kept net with a pin on the same SRAM within 0.25 um of a changed net's pin, and a pin that still stops the router
has its own neighbours taken up; on run S's repaired database that is 2,625 nets beside 1,168 changed pins.

The route of 7180dd3 took up 3,903 kept nets at the pins of 22 SRAMs, ran four passes (5,564, 450, 333 and 0
violations) in 1,874 s on 12 threads and left no net open. Fill (162 s) swapped 6 drivers to their SLVT flavour;
162 of the 168 nets over 310 ps at SS were driven by ``AO22x1_ASAP7_75t_SL`` cells, which have no faster flavour.
From ``6_6_timing_func.log`` and ``6_7_timing_shift.log``::

   final func cells 32417, cell area 4909 um2, SLVT 9.1%
   final func ss setup WNS -3.9 ps, TNS -6.6 ps, hold WNS 6.7 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 110.6 ps, TNS 0.0 ps, hold WNS -16.7 ps, TNS -17.5 ps (extracted)
   final func electrical: 2 slew, 0 capacitance, 0 fanout violations
   final shift ss setup WNS 1687.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps (extracted)
   final shift ff setup WNS 1976.8 ps, TNS 0.0 ps, hold WNS -16.7 ps, TNS -17.5 ps (extracted)

Three misses remain, all made after the repair had timed its changes on estimated wires:

- Setup -3.9 ps at SS on ``rst_n`` into ``reset_request_east_n_reg``, which the repair had left at +42.8 ps with two
  pads. Routed, the first repeater of each line takes 105 ps (``reset_line_9`` east, ``reset_line_15`` west), because
  the port buffer drives the middle copy and the first repeater of both lines, each some 80 um away, on one net; the
  later hops take 35 to 78 ps. The west copy, three pads late, meets. This is the fourth attempt at the reset lines,
  after runs F and H (-28.0 ps), the end copies placed midway (not taken) and the lines on the top two layers (not
  taken). The next fix at the cause is a repeater beside the port buffer at the head of each line, so that no hop
  carries the branch point.
- Hold -16.7 ps at FF (``func`` and ``shift``) on the scan hop from ``grad_bus_addr[11]_reg`` into
  ``bank_release_rank[46]_reg/SI``. The capturing register sits on SRAM clock tap 4 behind trim pad
  ``clock_pad_66``, whose last two stages take 65.8 and 61.6 ps routed at FF; the repair had read +5.3 ps on
  estimates for the pads' new nets.
- 2 pins over 320 ps of slew at SS, on nets that the route after the repair laid anew.

The repair estimated the nets that it changed from placement, and the route then took up 3,903 more nets at the SRAMs'
pins, whose new wires no repair saw. The stage that the closure needs next is a second repair on the repaired route's
extraction, with the same route of its few changed nets, before fill.

Sign-off of run S. The tile's sign-off was run again once the pending rows stopped counting for the other level
(efd9fbc) and ended ``SIGNOFF PASS`` with 27 checks, as before. The top's first sign-off, started by hand beside the
tile's, failed ``levels`` (``wge_tile: no run of its own has judged this GDS``): the check reads the tile's run at
the start, and the tile's run beside it had just emptied its folder. ``make signoff`` runs the two one after the
other, and the top's sign-off was run again that way. Both runs agree on every other item: slack and electrical are
open on the three pending rows (setup -5.3 ps at SS on 2 endpoints, TNS -9.4 ps; hold -16.7 ps at FF and -5.0 ps at
TT on one scan hop, in ``func`` and ``shift``; slew 332.1 ps at ``hold20955/Y`` and 323.1 ps at ``_24372_/Y``), and
routing, LVS, DRC, IR drop, clocks (16 of 16, with the three reset request registers listed as clocked apart),
macros, crossings, bench, coverage, gate-level simulation and mutants pass. Its last line::

   figures: bench_macs_per_cycle=512 bench_macs_per_column_cycle=128 synth_cells=23683 die_area_um2=2.2673e+05 core_area_um2=2.2152e+05 cell_area_um2=4909.1 wire_length_um=1.0092e+06 power_mw=465.51 period_ns=0.8889 setup_slack_ns=-0.0053 hold_slack_ns=-0.016667 timed_endpoints=48872 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN wge_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The second hold endpoint at FF is ``act_write_data[8]_reg`` at -0.9 ps. The static IR drop is 1.63% on VSS and 1.43%
on VDD (at ``psum_bank[5]``), the clock slew at TT 47.1 ps, the port registers within 36.6 ps of their mean (limit
44.4 ps), and the ``s_axi_aclk`` registers' mean arrival 3.6 ps after that of the ``clk`` registers at SS, 2.0 ps
before it at TT and 8.2 ps before it at FF. The power check gives 465.5 mW at TT with each tile counted with its
own run's power. The project's checks (``make checks``) pass on run S: SLVT share 3.1% in the tile and 9.1% in the
top, the floorplan checks, the four-state reset simulation and the scan shift simulation of all four tile chains and
all nine top chains on the final netlists; the stage balance is 68.4 ps.

A second pass of the repair on the first pass's route was tried in a scratch copy of run S's build and not taken
into the flow. On the extraction of ``6_2_eco.odb`` it gave the east reset copy three more pads, upsized 38 drivers
and read setup +5.0 ps and hold +5.2 ps at FF with 47 cells new or changed and 166 nets to route. Its route took up
1,784 kept nets at 17 SRAMs near the changed nets' guides, and stopped in its third pass on
``pair[7].set[0]`` ``wd_in[237]`` (``DRT-1231``), a pin that no changed net came near; the trial was stopped there
for lack of time. The same SRAM edge stopped every route of the repair in run S, so the access of that macro's
pins is the next thing to read, before the second pass goes into the flow.

Run T: ``make signoff`` with a second repair pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run T is ``make signoff`` in a clean clone of 86514f0 on an empty build folder. 86514f0 puts the second repair pass
into the flow (stage ``6_2_eco2``, the first pass's route repaired on its own extraction with 10 ps margins for setup
and hold and no new trims or lines) and gives the views by which hold is timed each output's earliest
clock-to-output (the tile's TT and FF views and the top's FF view; ``flow/timing_model.tcl``). The retry reach of
941d927 (3 um) was pulled into the clone before the repair's stages started; no stage had read that file yet.

The tile rebuilt to the figures of run S and its sign-off ended ``SIGNOFF PASS`` with 27 checks. Its FF view moved
its outputs by up to 13.4 ps, and its TT view by up to 18.1 ps (``scan_out[3]``). The top's stages up to global route gave run S's
figures (32,293 cells, setup -39.1 ps and hold +1.7 ps at global route, no overflow); its detailed route ended with
0 violations in 2,800 s. The first repair pass made 783 cells new or changed, took up 3,921 kept nets at the pins of
22 SRAMs and routed in 1,739 s with 0 violations and no net open. The second pass, from ``6_2_eco2_repair.log``::

   eco before ss setup WNS -6.0 ps, TNS -10.5 ps, hold WNS 7.0 ps, TNS 0.0 ps (extracted)
   eco before ff setup WNS 112.8 ps, TNS 0.0 ps, hold WNS -16.7 ps, TNS -17.6 ps (extracted)
   eco before electrical: 4 slew, 0 capacitance violations
   eco reset offset: reset_request_east_n_reg, 3 pads, input 42.7 ps, launched paths 232.3 ps
   eco slew: 38 drivers upsized, 0 slew violations left
   eco repaired ss setup WNS 10.8 ps, TNS 0.0 ps, hold WNS 12.1 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco repaired ff setup WNS 160.2 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco cells 227 new or changed, 523 nets to route

The first pass left the three misses of run S on its extraction (setup -6.0 ps, hold -16.7 ps, 4 slew pins), and the
second pass repaired them on estimates with its margins. Its route did not finish. It took up 1,792 kept nets at 19
SRAMs and stopped in its third router pass on ``pair[7].set[0]`` ``wd_in[237]`` (``DRT-1231``), the pin that had
stopped both trials of the pass on run S's database; with the 82 kept nets within 3 um of it taken up, the second
route stopped on ``wd_in[169]``, 3.3 um away; the third route, after 68 more nets were taken up, fell from 3,651 to
437 violations in four passes and then held 436 through pass 64 (299 metal spacing, 55 shorts, 41 end-of-line
keep-out, 29 cut spacing, 12 end-of-line spacing, spread over the die and most of them on clock nets). The stage
ended with 436 violations in 4,948 s, so the top had no final database: its sign-off ran on no layout and ended
``SIGNOFF FAIL`` with 24 checks failed for want of the files, and flat timing and the clock report failed for want of
the top's sign-off outputs. The project's checks ran on the top's detailed route before the repair (the latest
database there): SLVT 3.1% and 9.7%, floorplan, four-state reset and the scan shift of the tile's chains passed.

Cause. The router stopped only ever on pins of kept nets, never on a net that it had been given to route, and each
stop moved to another kept pin of the same SRAM edge, beyond what had been taken up. A route started again in the
same session after a stop did not converge: 436 violations stood for 60 passes, which no route from the repaired
database had shown (the first routes of the same session reached 234 and 438 in their second pass).

Fix (this commit's ``flow/top_eco.tcl``). Before the route, every SRAM with a pin within 0.25 um of a changed net's
guide has all its kept signal nets taken up (the net of its clock pin aside), and a route that stops ends the stage,
so that no route starts from the state of a stopped one. On run T's repaired database of the second pass that takes
up 6,585 kept nets at 19 SRAMs.

The excerpts in ``runs/`` (checks, flat timing, stage balance, ``runs/signoff.csv``) stay those of run S: run T's
flat timing and top sign-off judged no final layout, and its checks of the top ran on the database before the repair.

Run U: ``make signoff`` with every kept net of a reached SRAM taken up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run U is ``make signoff`` in a clean clone of 78acef6 on an empty build folder. Against run T, each repair route first
takes up the wires of every kept signal net of each SRAM that a changed net's guide reaches (bf2aac4), and a second
pass whose route does not end clean leaves the first pass's routed database as its result (78acef6).

The tile rebuilt to the figures of runs S and T and its sign-off ended ``SIGNOFF PASS`` with 27 checks. The release
run on that tile (``signoff run signoff/wge_tile.toml --release``) ended ``SIGNOFF PASS`` with 28 checks, the record
of ``runs/signoff.csv`` among them (``runs/release-tile.txt``). The top's stages up to global route gave run T's
figures, and its detailed route ended with 0 violations in 5,179 s (2,800 s in run T; the tile's release run shared
the machine). The first repair pass, from ``6_2_eco_route.log``::

   eco macro pins: 2197 changed nets reach 22 SRAMs, 6523 kept nets at their pins taken up
   eco route violations: 0
   eco unrouted nets: 0
   eco pass 1 result: routed clean

It routed in 3,669 s. On its extraction the second pass read (``6_2_eco2_repair.log``)::

   eco before ss setup WNS -19.2 ps, TNS -24.7 ps, hold WNS 6.5 ps, TNS 0.0 ps (extracted)
   eco before ff setup WNS 101.2 ps, TNS 0.0 ps, hold WNS -16.7 ps, TNS -18.0 ps (extracted)
   eco before electrical: 4 slew, 0 capacitance violations
   eco repaired ss setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 12.1 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco repaired ff setup WNS 165.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps (extracted, changed nets estimated)
   eco cells 230 new or changed, 526 nets to route

With 6,523 kept nets taken up instead of run T's 3,921, the first pass's route left setup at -19.2 ps against run T's
-6.0 ps, because more SRAM nets were routed again after the repair had timed them on their old wires. The second
pass's route took up 6,355 kept nets at 17 SRAMs and, unlike run T's, ended clean in 3,872 s::

   eco route violations: 0
   eco unrouted nets: 0
   eco pass 2 result: routed clean

Fill swapped 7 drivers to SLVT for slew and covered every site, and the final stage wrote the top's database, netlist,
LEF, SPEF at SS and FF and GDS. For the first time the second pass's repair is in the final layout. The final
stage's own timing on the extraction (``6_4_final.log``)::

   final func ss setup WNS 4.0 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 121.9 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps (extracted)
   final func electrical: 0 slew, 0 capacitance, 0 fanout violations
   final shift ss setup WNS 1686.9 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps (extracted)
   final shift ff setup WNS 1976.8 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps (extracted)

The top's sign-off ran with the three rows of ``signoff/pending`` that run S had left (setup, hold, slew). Every
item that those rows covered passed, so the sign-off failed each row as stale::

   FAIL  electrical   13 of 14 items passed, 3225 s
           fail pending/slew/*: nothing fails under the pending row wge_top:electrical:slew/*: remove the row
   FAIL  slack        36 of 38 items passed, 3225 s
           fail pending/setup/func/SS: nothing fails under the pending row wge_top:slack:setup/func/SS: remove the row
           fail pending/hold/*: nothing fails under the pending row wge_top:slack:hold/*: remove the row

The sign-off's own figures are setup +3.0 ps at SS and hold +5.6 ps at FF on 48,872 endpoints, 4,934.3 um2 of top
cells and 465.6 mW (``runs/signoff.csv``, written by that run). Every other check passed: lock, size, design,
equivalence, structure, bench, coverage, gate-level simulation, RTL, placement, mutants, LVS, grid, crossings,
parasitics, corners, macros, power, DRC, exceptions, clocks, constrained, SDC, IR drop, routing, levels and goals.
The verdict::

   SIGNOFF FAIL wge_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Of the project's checks on run U's final results, the SLVT share, floorplan, four-state reset simulation and the
tile's scan shift simulation passed and stage balance exited 0 by the time this was written; the top's scan shift
simulation, flat timing and the clock report were still running, and their results are not recorded. The excerpts
under ``runs/timing/`` and ``runs/check-*.txt`` stay those of run S. The three rows are taken out of
``signoff/pending`` in the commit that records this. The top's sign-off must run again on them (``make signoff``
reruns only the top's sign-off, since no stage's inputs changed) before the top can be called signed off; that run
was not made in this session.

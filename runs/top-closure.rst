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

The earlier trial failed because it extracted in the same session before routing: extraction rewrites
the wires that it reads and drops the router's patches (on run D's routed database 4,376,683 wire entries and 63,667
patches before, 1,971,598 and none after), so the router saw every net as broken (371,545 violations). The stage is
now ``flow/top_extract.tcl``, which extracts in a session of its own and writes only the SPEF, and
``flow/top_eco.tcl`` in two sessions: the repair (``repair_design``, setup and hold repair on the extraction,
unchanged cells locked around the legalizer, wires of changed nets taken up, incremental global route) and the
route. On run D the repair took setup from -15.5 to +1.5 ps and hold at FF from -34.8 to +5.1 ps with 68 new and 25
resized cells and 228 nets to route (timed with the changed nets unrouted). The router's first pass on 3 threads
took 1 h 55 min and ended at 2,038 violations; the router checks the whole die in its first passes, as in a full
route, so the later passes were not run. The stage is reached only with ``TOP_ECO=1`` and has not produced a routed
database.

Its repair step was also run on run E's routed database (4 threads, scratch folder): on the extraction of
``6_2_route.odb`` it found setup at -52.1 ps and hold at FF at -30.6 ps (TNS -3,212.5 ps), and left setup at -36.1 ps
(the reset path) and hold at FF at +5.0 ps, with 507 cells new or changed and 1,062 nets to route, all timed with the
changed nets unwired. The route step was not run.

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

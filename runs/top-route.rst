Clock tree and routing of wge_top
=================================

Every figure below comes from ``make top-route TOP_BUILD=build/top_dev TOP_TILE_VIEWS=build/top_dev_views
TOP_THREADS=6`` on the views of the placed tile (``3_2_dplace.odb``, abstract 46.278 x 159.300 um). The tile's
insertion delay in ``build/top_dev_views/wge_tile.clock.json`` is an estimate written by hand for this run (mean
110 ps at SS and 65 ps at FF, 20 ps spread), not a figure of the tile flow, and the placed tile's Liberty views carry
neither its clock tree nor its routed wires. Each stage's figures are the lines that it prints (``cts``, ``repair``,
``grt``) and its reports under ``build/top_dev/reports``. Timing is in ``func``, with the port budgets taken from the
built tree.

Clock tree
----------

On placement estimates the six leaves measured (0, 3, 7, 8, 12 and 15) lie within 7.4 ps of each other at SS (328.7 to
336.2 ps), and the balance brings the groups to one arrival. ``reports/5_1_cts.clock.txt``::

   cts clk registers SS: insertion mean 581.5 ps, min 559.2, max 615.6, skew 56.4 ps, 5899 sinks
   cts clk registers FF: insertion mean 363.7 ps, min 350.2, max 388.3, skew 38.1 ps, 5899 sinks
   cts clk tile registers SS: insertion mean 582.7 ps, min 572.9, max 590.8, skew 17.9 ps, 16 sinks
   cts clk tile registers FF: insertion mean 373.8 ps, min 368.6, max 378.3, skew 9.7 ps, 16 sinks
   cts clk SRAM pins SS: insertion mean 521.9 ps, min 499.9, max 555.8, skew 55.9 ps, 34 sinks
   cts clk SRAM pins FF: insertion mean 334.8 ps, min 326.8, max 342.3, skew 15.5 ps, 34 sinks
   cts s_axi_aclk registers SS: insertion mean 559.5 ps, min 552.2, max 565.1, skew 12.9 ps, 88 sinks
   cts s_axi_aclk registers FF: insertion mean 371.8 ps, min 364.1, max 377.8, skew 13.7 ps, 88 sinks

The tile registers (tile pin plus the estimated insertion) land 1.2 ps after the top's registers at SS and 10.1 ps
after at FF, the ``s_axi_aclk`` registers 22.0 ps before at SS and 8.1 ps after at FF. The SRAM taps lead by 28.9 ps
at FF against the 40 ps asked, because the target is the latest register group, which at FF lies 13 ps after the
registers' mean. The register skew comes from inside the groups: the largest clock-gate trees spread over 37 ps.

.. list-table:: Stage figures (``make top-route``, development views)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS WNS, TNS (ps)
     - Hold FF WNS, TNS (ps)
     - Hold SS WNS (ps)
     - Overflow
     - DRC
   * - ``4_dplace``, ideal clocks
     - 27,737
     - +29.8, 0
     - not timed
     - not timed
     -
     -
   * - ``5_1_cts``, before repair
     - 29,460
     - -94.9, -808
     - -114.2, -103,791
     - -136.2
     -
     -
   * - ``5_2_cts_repair``
     - 36,710 (SLVT 8.6%)
     - +9.7, 0
     - -25.5, -1,472
     - -28.0
     -
     -
   * - ``6_1_grt``, before repair
     - 36,710
     - -77.6, -641
     - -84.3, -32,165
     - -56.8
     - 0
     -
   * - ``6_1_grt``
     - 36,844 (SLVT 8.6%)
     - -35.0, -326
     - -70.9, -18,612
     - -63.2
     - 0
     -
   * - ``6_2_route``
     - 36,844
     - not reached
     - not reached
     - not reached
     -
     - 8,758 at 90% of the first pass, stopped

Cells leave out taps, fill and macros. At global route 145 nets break the slew limit and one the capacitance limit,
mostly the egress entry inputs at the east end (482.8 ps against 320 ps), which the second global route took longer
than the route that ``repair_design`` had repaired on.

Cause and fix
-------------

The first tree hung the clock gates, the tile pin and the taps straight on the leaf buffers. A leaf then drove 189 fF
over 66 um to the gates at the east end, and the output of ``u_rmw.u_icg_pipe`` came 183 ps after the leaf's, which
set the target about 100 ps later than the rest needed. Each group now has a root buffer beside its leaf.

The first balance used only ``BUFx2`` pads, whose delay at FF is half of that at SS (19.9 and 9.9 ps), while the
trunk's is 0.7 of it. The ``s_axi_aclk`` registers would have been about 79 ps off at both corners. Long pads, a trunk
buffer with a segment of wire, now carry most of the delay and scale as the trunk does.

The first repair released ``scan_en`` for the hold pass, as the place stage does for ``repair_design``. The pass
then timed the ``scan_en`` tree to every scan flip-flop, setup read -3,023.6 ps with ``scan_en`` free, and the
repair gave up setup on the stream inputs, which ended at -58.1 ps. Hold is now repaired with ``scan_en`` held low
and then held high, and the shift pass fixes the scan paths (197 insertions, to +5.0 ps at FF with ``scan_en``
high).

At global route the clock nets could take M2 and M3, and the east half of the trunk arrived 50 ps after the west half
at FF. Clock nets now start at M4, as in the platform. The router's incremental mode stopped inside the repair
(GRT-0228, an edge usage of 65533), so the stage repairs and then routes again from the start, and a hold pass on
the global-route parasitics took over 25 minutes without finishing, so it is off by default (``TOP_GRT_HOLD``).

The routed clock still differs from the estimate that it was balanced on. Timed on the global route of the repaired
database (clocks on M4 to M7, a query outside the flow), the same six leaves spread over 52.8 ps at SS (341.3 to 394.0
ps, leaf 7 to leaf 8), the clock pin of tile 8 arrives 97.2 ps after that of tile 7 at SS and 88.8 ps after at FF, the
top's registers moved from 578 and 579 ps to 633 ps (west half) and 650 ps (east half) at SS, and the ``s_axi_aclk``
registers, on a short tree, moved the other way to 538.8 ps. This gives the hold misses at global route: the
partial-sum valid into tile 8 (-84.3 ps at FF before repair) and the AXI4-Lite inputs
(``u_axil.write_address[2]_reg``, -70.9 ps at FF). The fix is a second balance after global routing, which measures
the groups on the global-route parasitics, recounts their pads, and routes again. It is not written yet.

Hold repair added 7,242 ``BUFx2`` cells at ``5_2``. The stream and AXI4-Lite inputs need the most: their budgets count
from one register at the mean arrival, whose early clock is 5% below its nominal arrival while the capturing
register's late clock is 5% above, about 36 ps at FF over a 360 ps tree, and the AXI4-Lite inputs also carry the 60 ps
window of the port-to-port skew. The SRAM inputs need what the tap's lead leaves of their 50 ps.

The reset request rank, the worst path at placement (+29.8 ps), passes after the tree: +10.2 ps (east copy) on
placement estimates after the repair and +9.3 ps (west copy) on global-route parasitics. The worst setup paths at
global route are ``m_res_ready`` into the enables of the egress clock gates (-35.0 ps at SS): a gate's clock input
arrives over 100 ps at SS before the registers behind it, and the port budget counts from the registers.

Not checked
-----------

Detailed routing did not finish. Its first pass counted 1,167 violations at 10%, 4,901 at 40% and 8,758 at 90%, after
62 minutes and with 14.6 GB of memory, and the run was stopped there. Where the markers lie was not read,
because the router writes its report only at the end of a pass. Fill, extraction, final timing at SS and FF in both
modes, the GDS, the routed picture and the hand-off have not run on a routed database. On a copy of the repaired
database, the fill stage placed 1,971,980 fillers and covered all 4,340,296 sites, and the GDS stream wrote the top
with the tile and the SRAMs as empty cells. The tile's GDS (``build/wge_tile/6_final.gds``) did not exist, and the top
has no hold or gating figure against the tile's real insertion delay.

Clock tree and routing of wge_tile
==================================

The placed tile (``3_2_dplace.odb``) is taken to GDS by three targets: ``make tile-cts`` (clock tree and timing
repair), ``make tile-route`` (global and detailed routing) and ``make tile-final`` (fill, extraction, netlist and
GDS). Every stage saves its database, and the settings are in ``flow/wge_tile.mk``. From the tree on, each stage is
timed by ``flow/timing.tcl`` with the propagated clock, the SDC read again with ``::clock_tree_built`` set, at SS
and FF in ``func`` and ``shift``. Wires are estimated from placement at 4_1 and 4_2, taken from the global routes at
5_1, and extracted from the final layout at 6. The figures below are from ``build/wge_tile/reports/STAGE.MODE.summary``.

Results
-------

.. list-table:: Stage figures (``func``; cells without taps and fill)
   :header-rows: 1

   * - Stage (command)
     - Cells
     - Cell area (um2)
     - SLVT
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC markers
     - Insertion mean at SS / FF (ps)
     - Skew at SS / FF (ps)
   * - 3_2 detailed placement (``make tile-dplace``)
     - 29,785
     - 4155.4
     - 3.8%
     - +10.7 / 0 (ideal clock)
     - not timed
     -
     -
     - ideal
     - ideal
   * - 4_1 clock tree (``make tile-cts``)
     - 30,631
     - 4339.2
     - 3.7%
     - +10.3 / 0
     - -45.8 (TNS -12,238)
     -
     -
     - 294.8 / 164.7
     - 35.6 / 23.6
   * - 4_2 repair (``make tile-cts``)
     - 33,762
     - 4567.4
     - 3.4%
     - +11.9 / 0
     - +0.2
     -
     -
     - 292.8 / 163.8
     - 35.1 / 23.1
   * - 5_1 global route (``make tile-route``)
     - 33,921
     - 4579.0
     - 3.4%
     - +7.8 / 0
     - +4.1
     - 0
     -
     - 302.7 / 170.1
     - 38.6 / 24.7
   * - 5_2 detailed route (``make tile-route``)
     -
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - 6 final, extracted (``make tile-final``)
     - 33,920
     - 4579.0
     - 3.4%
     - +8.6 / 0
     - +1.1
     -
     -
     - 263.9 / 151.1
     - 39.0 / 27.1

In ``shift`` the setup slack is over 1,360 ps at every stage, and hold equals that of ``func`` (+1.1 ps at FF after
extraction), because the hold repair runs with ``scan_en`` released and so covers the scan paths. The worst paths
after extraction are::

   c3_valid_reg -> psum_out_valid (output)                          setup SS   8.6 (MET)
   column[3].u_col/s5_inf_sign_reg -> s1_significand[1][12]_reg/SI  hold FF    1.1 (MET)

The tree has 478 LVT buffers and 356 dummy loads below one ``BUFx12f_ASAP7_75t_L`` root. The hold repair at 4_2
inserted 3,131 buffers (+5.2% area) and the one at 5_1 another 156. The router (``detailed_route``, 6 threads)
took 64 minutes, with 8,356 markers after the first pass, 904 after the second and none at the end. Wire length is
149,934 um (M2 35,706, M3 78,524, M4 20,633, M5 13,829, M6 1,240) with 331,028 vias. Antenna checks find nothing,
since the kit has no antenna rules. The fill is 34,903 filler and decap cells of both threshold voltages.

.. figure:: wge_tile_routed.png

   The routed tile (``make tile-route-picture``): M2 blue, M3 orange, M4 green, M5 red, M6 grey.

Clock on M2 and M3
------------------

In the first run the clock was routed on M2 to M6 like the signals. The estimate after the tree assumes M5, and the
global router put parts of the gated trees on M2 and M3. At global route the skew at FF grew from 24 to 37 ps, and
a gated branch of column 3 arrived 20 ps later than estimated::

   global route: setup -6.3 ps, hold -20.6 ps
   [INFO RSZ-0032] Inserted 823 hold buffers.
   global route after repair: setup 0.6 ps, hold -9.9 ps

Hold that had been repaired on the estimate failed again, and the repair at global route did not converge, because
each incremental placement and route moved the clock wires again. The clock now routes on M4 to M6
(``TILE_MIN_CLOCK_LAYER``). With it, global route read setup -7.7 ps and hold -1.4 ps, and the repair needed 3
buffers for setup and 156 for hold, after which setup was +7.0 ps and hold +4.1 ps.

Hold after the tree
-------------------

Before repair, hold at the new tree failed by 45.8 ps at FF and 64.2 ps at SS, on 1,684 endpoints with the 10 ps
margin. The worst are the south inputs (``grad_data`` into ``in_grad_data``), whose minimum delay of 0 counts from
the reference register at the mean arrival while the late-derated capture clock comes later. About 900 of the
3,131 hold buffers end on a scan input. The margin of 10 ps was met right after the repair, but detailed placement
of the hold buffers left +0.2 ps at 4_2, and routing ended at +1.1 ps after extraction. Flat timing of both levels
reads a tile's hold 4 to 6 ps worse than the tile alone, so hold inside the tile is expected to fail by a few ps in
flat timing until the margin survives to the final layout.

Fill and netlist
----------------

Fill first stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``: SLVT cells have their own implant, so the
fill list has the LVT and the SLVT cells of the platform.

``signoff run signoff/wge_tile.toml --only timing,layout,decks,logic --out build/signoff/tile_full_1`` then failed
in two places that the final netlist caused. The scan stitching gives ``scan_out[0]`` a buffer of its own and left
the RTL's tie-low on a net that kept the port's name, so ``write_verilog`` drove the port from both (``structure``:
``drivers``). And the ports were escaped one-bit names (``\psum_in[0]``), so the power simulation found none of the
RTL's buses (``power`` and ``ir``: "the final netlist lacks the RTL's ports"). ``flow/fill.tcl`` now removes tie
cells that drive nothing and renames the escaped port bits to plain ones, which the next session reads as buses.
Setup and hold after extraction were unchanged by it.

Sign-off
--------

``signoff run signoff/wge_tile.toml --only timing,layout,decks,logic --out build/signoff/tile_full_1`` ran on the
first final layout. Its figures equal those of ``flow/timing.tcl``::

   setup_slack_func_SS_ns 0.00827   hold_slack_func_FF_ns 0.001066   hold_slack_func_TT_ns 0.008753
   clock_latency_ns 0.2639   clock_skew_ns 0.0390   port_skew_ns 0.0186   clock_slew_ps 32.6
   router_violations 0   drc_violations 0   drc_stock_markers 12716   utilisation_pct 64.6

Placement, grid, routing, LVS, DRC (on 36 of the die's 80 windows), size, equivalence, RTL match, crossings and
every timing check passed. ``structure``, ``power`` and ``ir`` failed on the netlist as described above, and
``electrical`` failed on ``port_buffers``::

   fail port_buffers: 121 ports meet logic with no buffer or pad between: psum_in[0], psum_in[100], ...

The whole run on the corrected netlist, ``signoff run signoff/wge_tile.toml --out build/signoff/tile_full_2``,
ended in SIGNOFF FAIL with 24 checks passed and three failed::

   FAIL  electrical   12 of 13 items passed   (port_buffers, as above)
   FAIL  gatesim      0 of 11 items passed
   ERROR record       runs/signoff.csv has no row for wge_tile
   power_mw 16.625   ir_drop_pct 0.43   mutants_percent 90.0   drc_violations 0

``structure``, ``power`` and ``ir`` pass on the corrected netlist, and so do the bench, coverage, mutants, DRC and
LVS. In ``gatesim`` the synthesized netlist could not be built, because its ports are the escaped one-bit names
(``the synth netlist lacks the RTL's ports psum_in, ...``), and every test on the final netlist stops at time 0,
from every start, on an assertion of the top's RTL::

   [0] %Error: wge_act_ingress.sv:194: Assertion failed in wge_tb.dut.u_act_ingress: wge_act_ingress: release of a free bank

The assertion is in the top's own logic, which the bench simulates as RTL around the tiles' netlists, and it fires
at time 0 in every run. It was not traced further here.

Not done
--------

- 121 ``psum_in`` bits enter the chain adders' logic without a buffer (``electrical``: ``port_buffers``). Every other
  input already drives a buffer, most of them hold buffers. The fix is a buffer at each input port ahead of global routing
  (``buffer_ports -inputs`` in ``flow/cts_repair.tcl``), which needs the routing to be done again, about 80 minutes
  from 4_2. An incremental route of 122 buffers after the detailed route was tried, and its router's first pass alone
  would have taken over 20 minutes, so it was stopped.
- Hold at FF ends at +1.1 ps, not at the intended 10 ps. Flat timing of both levels reads a block's hold 4 to 6 ps
  worse than the block alone, so misses of a few ps inside the tile are likely there. Repairing hold after detailed placement, or with a larger margin at 4_2, would keep
  more of it.
- The clock insertion delay at SS fell from 302.7 ps at global route to 263.9 ps after extraction, so the top's
  tree must be balanced to the extracted figure in ``build/wge_tile/views/wge_tile.clock.json``, not to an earlier
  stage's.
- The final netlist was not simulated at gate level outside the sign-off run, and flat timing with the top was not
  run.

Rebuild of wge_tile with the rebalanced column
===============================================

The tile was built again from synthesis with ``make tile-final`` (8 threads) at commit 82aee7b, for the rebalanced
column of commit 5909037 (*Stage rebalance of the column* in the run records), and signed off with
``signoff run signoff/wge_tile.toml --record -j 4 --out build/signoff/wge_tile``. Two flow changes came with it.
Synthesis keeps the RTL's bus ports (``splitnets`` without ``-ports``), so the bench binds the synthesized netlist,
and every input except ``clk`` gets a ``BUFx2_ASAP7_75t_L`` beside its pin after global placement
(``buffer_ports`` in ``flow/repair.tcl``)::

   [INFO RSZ-0027] Inserted 456 BUFx2_ASAP7_75t_L input buffers.

Stages
------

.. list-table:: Stage figures (``build/wge_tile/logs``)
   :header-rows: 1

   * - Stage
     - Figures
   * - ``1_synth``
     - 30,914 cells, 3,596 flip-flops, 4,154.6 um2
   * - ``2_1_floorplan``
     - die 46.332 x 159.840 um, core 45.252 x 158.760 um, 57.8% at the start, aspect 3.51
   * - ``3_2_dplace``
     - setup WNS +10.7 ps (``func``, SS, placement wires), 29,785 cells, SLVT 3.8%
   * - ``4_2_cts_repair``
     - 2,358 hold buffers for 1,364 endpoints, 33,643 cells
   * - ``5_1_grt``
     - setup +1.7 ps, hold +5.8 ps after repair (154 hold buffers), no overflow
   * - ``5_2_route``
     - 0 violations after 8 passes, 63 minutes
   * - ``6_final`` (own timing on the extracted SPEF)
     - setup +3.7 ps at SS, hold +4.9 ps at FF, insertion 256.9 ps at SS and 147.2 ps at FF, skew 37.0 ps

The router's passes::

   [INFO DRT-0199]   Number of violations = 8221.
   [INFO DRT-0199]   Number of violations = 1202.
   [INFO DRT-0199]   Number of violations = 761.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Stage balance
-------------

``make stage-balance BALANCE_DB=build/wge_tile/6_final.odb BALANCE_SPEF=build/wge_tile/6_final.spef`` on the routed
tile at SS (``runs/timing/stage_balance.txt``)::

   spread 68.4 ps (slowest 773.7, fastest 705.3), limit 130 ps, 3596 flip-flops
   PASS

The slowest stages are the chain adder's ``c2`` (773.7 ps) and ``c1`` (772.9 ps, from ``psum_in`` through the new
input buffer), the fastest the column's ``s5`` (705.3 ps). The same check read 225.4 ps on the routed tile of commit
3a23545 and 84.7 ps on the placed rebalanced column.

Sign-off
--------

The first run ended in ``SIGNOFF FAIL`` only because the two rows that the rebuild had cleared were still in
``signoff/pending``, and a row under which nothing fails is itself a failure::

   FAIL  electrical   13 of 14 items passed, 1610 s
           fail pending/port_buffers: nothing fails under the pending row wge_tile:electrical:port_buffers: remove the row
   FAIL  gatesim      20 of 21 items passed, 2376 s
           fail pending/synth/build: nothing fails under the pending row wge_tile:gatesim:synth/build: remove the row
   SIGNOFF FAIL wge_tile (not signed off): 24 passed; failed: gatesim, electrical

Every bench run now passes on the synthesized netlist as well as on the final one, from three random starts and from
all ones. The rows were removed and the whole run repeated, and the second run passed::

   PASS  mutants      2 of 2 items passed, 2354 s
           note: survivor 105 (control): rtl/wge_tile.sv:177: bit 0 of a constant inverted in 'if (in_reset) begin', in the logic of s4_valid
   SIGNOFF PASS wge_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The second run started five minutes before the ``specials`` case was extended for two of the first run's three
surviving mutants (*Verification*), and its mutants check read the extended case: those two are caught,
and the third, which no port of the top can show, survives. Its bench runs of ``specials`` may have read either
version of the case, and both versions pass on the RTL. ``runs/signoff.csv`` is the second run's.

.. list-table:: Figures of the sign-off runs (the same in both but for the mutants)
   :header-rows: 1

   * - Figure
     - Before (commit 3a23545)
     - After
   * - Setup slack, ``func`` at SS (worst: ``c3_valid_reg`` to ``psum_out_valid``)
     - +8.3 ps
     - +4.5 ps
   * - Hold slack at FF, ``func`` and ``shift`` (a scan input)
     - +1.1 ps
     - +4.9 ps
   * - Clock insertion at SS, skew, clock slew at TT
     - 263.9 ps, 39.0 ps, 32.6 ps
     - 256.9 ps, 37.0 ps, 53.1 ps (limit 60)
   * - Port-register skew at SS
     - 18.6 ps
     - 15.5 ps (limit 44.4 ps)
   * - Die, core
     - 46.278 x 159.300 um, 45.198 x 158.220 um
     - 46.332 x 159.840 um, 45.252 x 158.760 um
   * - Cell area, placed cells, utilization
     - 4,579 um2, 33,920, 64.6%
     - 4,555.9 um2, 33,925, 64.0%
   * - Router markers, DRC beyond the stock set, LVS
     - 0, 0, pass
     - 0, 0 (13,331 stock markers), pass
   * - Power of the workload at TT, static IR drop
     - 16.6 mW, 0.43%
     - 16.6 mW, 0.47% (limit 1%)
   * - Coverage (lines, branches), mutants (all, control)
     - 96.8%, 97.1%, 90%
     - 97.0%, 96.9%, 93.3%, 95% in the first run; 100%, 95% in the second
   * - Stage balance after routing
     - 225.4 ps
     - 68.4 ps (limit 130 ps)

The DRC deck ran on 36 of the die's 80 windows, as sign-off draws them. The hold margin of +4.9 ps is about what flat timing takes away inside a top, so the
tile's hold at FF is read again in flat timing.

Rebuild in an empty build folder
--------------------------------

The build folder was lost with the machine, so ``make tile-final`` (8 threads) ran again at commit bfd5303, whose
tile flow and RTL are those of 82aee7b. Every stage gave the same result: the router's passes counted the same
violations down to 0 in 3,270 s, the final timing read +3.7 ps of setup at SS and +4.9 ps of hold at FF, the clock
file the same 256.9 ps and 147.2 ps, and stage balance the same 68.4 ps. ``signoff run signoff/wge_tile.toml --record
-j 4 --out build/signoff/wge_tile`` passed again, in 45 minutes::

   SIGNOFF PASS wge_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The scan shift simulation of the four chains and the four-state reset simulation passed again on the rebuilt tile.

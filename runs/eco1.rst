ECO 1 on wge_top
================

ECO 1 adds ``STATUS.NONFINITE`` and ``CONFIG.REVISION`` to release 1.0 (commit e93118b) as a functional ECO on
the released top's routed database before fill (*Floorplan of wge_top*, section ECO 1). This record covers the
patches and their benches, the clean rebuild of release 1.0 and its fingerprint, a trial of the ECO flow, and the
ECO runs on the rebuilt database with the sign-offs of runs 2, 4 and 6. ECO run 6 is signed off; release 1.1 is not
made.

Patches and bench
-----------------

The RTL patch adds one flag register at the egress, one register beside each of the four job-end ranks and
``u_regs.nonfinite_reg``, and changes the read data of ``STATUS[2]`` and ``CONFIG[16]``. Since ECO run 4 it also
loads the AXI4-Lite slave's ready gate (``u_axil.open_reg``) with ``~core_hold & rst_n``, so that the ready signals
are low from the first ``s_axi_aclk`` edge that samples ``rst_n`` low (section ECO run 4). Synthesised with the
released top's script and settings, the patched copy has 23,651 own cells against release 1.0's 23,683, and 5,993
flip-flops against 5,987 (synthesis logs of ECO run 5's build and of the clean rebuild of release 1.0). Its registers are release 1.0's with the six new ones, name for name. The cell count
differs by more than the ECO because ABC maps the changed modules afresh; the layout takes only the logic in front of
the new and changed registers from it.

``signoff run signoff/wge_top_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched copy passed every
item (bench 16 of 16, coverage, mutants). The first attempt failed ``design``, because the bench then had 18 runs
and the sign-off takes at most 12::

   fail bench/runs: 18 runs (at most 12)

The eight sequences of the non-finite tests now run as two runs, ``nonfinite`` and ``nonfinite_resets``. The
mutation run left survivor 96, the reset write of ``job_nonfinite_rank[3]`` disabled, which the bench then caught
only after a core-reset offset sweep was added (*Verification*, section Non-finite results (ECO 1)). The other
survivors are the release's. CI on commit 1e7bf2d (a clone, empty ``HOME``, run beside the rebuild below at the
lowest priority) passed 14 of 14 steps in 26 minutes, the ECO's bench, coverage and mutants taking 21 of them.

The project's checks now read the final databases by name. On the clean rebuild before the top's final stage::

   check-vt: missing build/wge_top/6_final.odb
   check-floorplan: missing build/wge_top/6_final.odb
   check-scan-top: missing build/wge_top/6_final.v

Clean rebuild of release 1.0
----------------------------

A clone of e93118b with an empty build folder ran ``make tile-final top-synth`` and then ``make top-final``, at
the release's thread counts. The tile took 84 minutes to its timing reports, 58 of them in detailed routing (the
machine also ran the benches above). The top reached its detailed route in 45 minutes, and the route took 76
minutes with 0 violations. The first repair pass routed clean (67 minutes for its route). The second pass was
stopped by the end of a session in its route and ran again from its extraction in the next one: its route took
60 minutes and ended clean, with the same lines as run U's second pass::

   eco macro pins: 549 changed nets reach 17 SRAMs, 6355 kept nets at their pins taken up
   eco route violations: 0
   eco pass 2 result: routed clean

The fingerprint was written from that ``6_2_eco2.odb`` (``runs/eco1-fingerprint.txt``)::

   fingerprint: 65075 instances, 39406 nets written to eco/wge_top_1.0.fingerprint
   fingerprint: build/wge_top/6_2_eco2.odb matches eco/wge_top_1.0.fingerprint (104486 lines)
   FINGERPRINT MATCH

and ``make eco1-fingerprint`` on a copy of the same rebuild's first repair pass failed before the ECO's first step
(E3)::

   fingerprint: 42 inst lines changed
   fingerprint: 190 inst lines missing
   FINGERPRINT MISMATCH
   make: *** [flow/eco1.mk:52: .../stamps/fingerprint] Error 1

The rebuild's top was not carried on to fill and GDS: the ECO starts before fill, and the figures of release 1.0
in the tables below are run U's (``runs/signoff.csv``), whose database up to ``6_2_eco2.odb`` the fingerprint
matches. The tile's sign-off ran on the rebuilt tile against the committed record (``make signoff-tile``) and ended
``SIGNOFF PASS wge_tile: 28 passed``, every figure equal to the record. Stage balance on its extraction is 68.4 ps
against 130 ps, as in run U.

Trial of the ECO flow
---------------------

To try the flow before the released database exists, ``make eco1-route`` ran in ``build/wge_top_eco1_trial`` on the
rebuild's ``6_2_route.odb`` (the detailed route before the release's own repair passes), with the fingerprint step
skipped and 6 routing threads. It is a trial and not the ECO: that database still misses hold, which the release's
repair passes fix.

The edit found the six new registers, copied 77 gates from the patched netlist, removed the five gates that fed only
the two read-data bits, and placed every new cell in a free site within 10 um of its target::

   eco1_edit: 83 cells added (6 registers), 5 removed, 83 nets added, 107 changed, 6 clock leaves gain a sink
   eco1_edit: scan job_rank[3].nonfinite_in_reg ahead of job_rank[3].done_in_reg on chain 6 (clk)
   eco1_edit: scan u_regs.nonfinite_reg ahead of u_regs.done_reg on chain 4 (clk)

The chains gained two registers each on chains 4, 5 and 6 (1,424, 1,480 and 1,467 flip-flops). The repair, on the
extraction of the released route with the new and changed nets estimated, added 23 cells, 17 of them delay cells in
front of ECO endpoints, and changed no released cell. The resizer's own hold repair stopped on a released driver
(RSZ-3009), and a delay cell in front of a released register's pin on its dont_touch (RSZ-3017); both were
replaced by the targeted loop in ``flow/eco1.tcl``:

.. list-table:: ECO endpoints in the trial, estimated
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - after the edit
     - +318.6
     - -43.7
   * - after ``repair_design``
     - +11.4
     - -4.3
   * - after setup repair
     - +35.9
     - -4.3
   * - after the delay cells
     - +187.1
     - +15.2

The guides session found guides for all 106 nets without wires. The detailed route of the 213 changed nets took
47 minutes for its first pass over the whole die, as the release's own repair routes do, and was stopped in its
second pass (467 markers at 60%, 83 minutes in) to free the machine for the release's second repair pass, which the
fingerprint waits for. Whether the six clock leaves keep their wires (``scripts/eco1_wires.py``) was therefore not
seen.

Routing a branch onto a kept leaf
---------------------------------

Before the ECO ran on the rebuilt database, the router's sources were read for how it treats a routed net that
gains a pin. In its first iterations on a routed database it routes only nets without wires, and it checks
connectivity only on the nets that it changed, so a leaf that kept its wires and gained the new register's clock pin
would have left that pin open without a word. In its later iterations it rips up any released net near a marker.
Two changes followed (*Floorplan of wge_top*, section ECO 1):

- the branch is routed as a net of its own from the clock pin of the register beside the new one (the anchor), and
  the ``join`` session appends its wire to the leaf's;
- every released wire is rewritten as FIXED for the route (``scripts/eco1_wire_type.py``), so that the router can
  neither reroute nor rip up any of them, and written back as ROUTED after the join.

New cells now also avoid sites under released M1 and V1 shapes and prefer sites with free M2 tracks. That did not
change the router's first pass much: 702 markers after it, against 859 in the trial.

ECO run 1: the leaves lost their wires
--------------------------------------

``make eco1-final`` on the rebuilt ``6_2_eco2.odb`` (fingerprint matched). The route ended with 0 markers, and
``scripts/eco1_wires.py`` failed on every leaf::

   clock leaf clknet_leaf_38_clock_tap_0_net: 23 shapes before, 9 lost, 6 added: changed
   ...
   nets with wires other than the released route's: 220 (220 planned)
   released nets rerouted without being planned: 0
   clock leaf branches failing to keep their wires: 6
   ECO1_WIRES FAIL

The repair session marked the leaves as well as the changed nets for its incremental global route, which takes up
the wires of every net that it routes again, so the leaves reached the route without wires, were not FIXED, and were
routed anew. The leaves are no longer marked (``flow/eco1.tcl``). No other released net had moved.

ECO run 2
---------

The same database and commands with that fix (``build/wge_top_eco1``, 12 router threads). The edit::

   eco1_edit: 6 new registers: job_nonfinite_reg, job_rank[0].nonfinite_in_reg, ..., u_regs.nonfinite_reg
   eco1_edit: clock leaf clknet_1_1__leaf_clock_tap_12_net: fanout 14 to 15 with job_rank[3].nonfinite_in_reg (largest released leaf 19)
   eco1_edit: scan u_regs.nonfinite_reg ahead of u_regs.done_reg on chain 4 (clk)
   eco1_edit: 83 cells added (6 registers), 5 removed, 83 nets added, 107 changed, 6 clock leaves gain a sink

The repair (24 cells, 18 of them hold delay cells, no released cell changed, no leaf over a slew or capacitance
limit), 214 nets to route, and the route of 52 minutes (702 markers after the first pass, 16 after the second, 0
after the sixth)::

   eco1_wire_type: 39269 nets set to FIXED, 214 listed nets left as they are
   eco1 route markers: 0 on branch anchors, 0 others
   eco1 route violations: 0
   eco1 unrouted nets: 0
   clock leaf clknet_1_1__leaf_clock_tap_12_net: 69 shapes before, 0 lost, 10 added: kept
   nets with wires other than the released route's: 220 (220 planned)
   released nets rerouted without being planned: 0
   ECO1_WIRES PASS

The router reported no short of a leaf's wire on its anchor pin, which the join would have accepted. Fill, the
final stage and the GDS followed. The final stage's own timing missed setup at SS on one endpoint::

   final func ss setup WNS -16.5 ps, TNS -16.5 ps, hold WNS 14.1 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 120.7 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps (extracted)

The path runs from ``m_res_ready`` (356 ps input budget) through the port buffer, an inverter, the detector's
``OR5x1`` and an inverter, then three hold delay cells, to ``job_rank[3].nonfinite_in_reg``. The repair had put it
at +210.9 ps, because its two wires had no capacitance in the repair session: with the released route's SPEF read,
every net that the SPEF lacks, the new ones among them, is timed as an ideal wire (``report_net`` gives 0.0 fF of
wire where the placement estimate gives 16.3 fF and the extraction 15.8 fF). The ``OR5x1`` and the inverter drove
about 70 um each with 141 and 148 ps slews, and the three delay cells were added for a hold that the ideal wires had
made short. The repair session now times every net on placement estimates, and the SPEF and ``scripts/spef_drop.py``
are no longer used by it.

Sign-off of ECO run 2
---------------------

``signoff run signoff/wge_top_eco1.toml -j 12 --record`` on ECO run 2's results, with the goals of that run's plan
(cells added at most 107, removed at most 5, nets rerouted at most 227, cells moved 0). A first run of ``frozen``
alone had shown that the clock tree's changes are named by the new sinks, not by the leaves, so ``except`` names the
six new registers and the five removed gates::

   fail clock_tree: 6 changes: job_nonfinite_reg (added), job_rank[0].nonfinite_in_reg (added), ...
   figures: cells_added=107 cells_removed=5 cells_resized=7 cells_moved=0 nets_rerouted=227

The seven resized cells are the drivers that the released fill stage swaps to SLVT for slew, as it does in release
1.0's own final stage. Of the 227 rerouted nets, 220 are the ECO's, 5 are the outputs of the removed gates, and the
last two are one tie net, which carries ``scan_out[4]``'s name before fill and is renamed by the released final
stage. The full run passed lock, size, structure, equivalence with the patched netlist, design, bench (16 of 16),
frozen (7 of 7), coverage, gate-level simulation (24 of 24), RTL, mutants (survivors 9, 12, 25 and 104, the
release's), placement, grid, power, electrical, corners, crossings and DRC, and failed three checks::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 6 of 39483 loaded nets have no or partial parasitics (unrouted or open?): net18696, net18683, ...
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.015767 ns (at least 0), m_res_ready to job_rank[3].nonfinite_in_reg/D
   FAIL  lvs          5 of 7 items passed
           fail shorts: 2 shorts: _00995_ to net18578, _06185_ to the inside of job_rank[2].nonfinite_in_reg
           fail opens: 6 of 39508 nets open: net20848 (job_rank[0].nonfinite_in_reg/SE on V1 at 339.849 49.725 um
           does not reach wire18699/A), ...

The slack miss is the one above. The six open nets are the scan enable nets that the new registers join: the edit
connects each new register's ``SE`` to its neighbour's net, which keeps its wires and, like a clock leaf, was never
routed to the new pin. They now get a branch from the neighbour's ``SE`` pin as the clock leaves do, and
``scripts/eco1_wires.py`` checks their wires as the leaves'. The two shorts are released M2 wires over
``job_rank[2].nonfinite_in_reg``, which was placed under two taken M2 tracks: the scan flip-flop draws M2 and V1 in
its own layout, which the site search had not counted, and the router did not report the overlap. A cell that draws
M2 or V1 now goes only where no released M2 wire runs over it, and no released M1 or V1 shape may lie within one
site of any new cell. On the rebuilt database the edit then placed every new register under free M2 tracks, within
1.8 um of its target. Neither fix has been through a route yet.

ECO run 3: repair on placement estimates
----------------------------------------

ECO run 3 (``build/wge_top_eco1_b``, flows of ea8798a, so still without the scan enable branches and the M2 rule)
repaired on placement estimates: 13 cells (no hold delay cell), 203 nets to route, 0 router violations, every
released wire kept. Its own timing after fill::

   final func ss setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 122.0 ps, TNS 0.0 ps, hold WNS -18.5 ps, TNS -37.2 ps (extracted)

Setup now meets, and hold at FF misses by 18.5 ps on two endpoints (``build/wge_top_eco1_b/reports/
6_final.func.hold_ff.rpt``): the estimates gave +15.5 ps at FF, so the hold margin of the repair
(``ECO1_HOLD_MARGIN_PS``, 10 ps) is too small against the routed wires and clock of these paths. It was not run
through sign-off. The join of this run ran with the flow of a6ac323, because its routed database predates the
scan enable branches.

ECO run 4: the AXI4-Lite ready gate, scan enable branches and the M2 rule
-------------------------------------------------------------------------

ECO run 4 is ``make eco1-final`` in the project's own checkout at 8c932f0, on a clean rebuild of release 1.0 made
with main's flow (``make tile-final top-synth``, then ``make top-eco``) on a new machine whose build folder started
empty. The rebuild's ``6_2_eco2.odb`` matched the committed fingerprint (``FINGERPRINT MATCH``), and its tile signed
off again with ``SIGNOFF PASS`` (28 checks, record compared). The RTL patch now also loads ``u_axil.open_reg`` with
``~core_hold & rst_n`` (*Interface*, section Outcomes where requests meet).

The edit found the six new registers, changed three registers, and read ``rst_n`` where the west copy's line ends::

   eco1_edit: rst_n read at the data pin of reset_request_west_n_reg, on net reset_line_net_1020923
   eco1_edit: 83 cells added (6 registers), 6 removed, 83 nets added, 110 changed, 6 clock leaves gain a sink

The repair sized four new gates and added 44 hold delay cells, 32 of them on the two inputs of the AND3 in front of
``u_axil.open_reg`` (``core_hold`` and ``s_axi_aresetn``), which shares its third input with the ``rst_n`` path::

   eco1 size: eco1_gate_76 AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_SL, u_axil.open_reg/D 2.5 ps
   eco1 repaired ss ECO endpoints: setup 2.7 ps, hold 85.9 ps
   eco1 repaired ff ECO endpoints: setup 128.9 ps, hold 45.4 ps
   eco1 endpoint under its margins: u_axil.open_reg/D setup 2.7 ps at SS, hold 50.3 ps
   eco1 repair: 238 nets to route, 6 clock leaves keep their wires

The route took 1,778 s and ended with 0 violations, the join found no marker, and every released wire and every wire
of the six clock leaves and six scan enable nets stayed (``ECO1_WIRES PASS``, 250 nets with wires other than the
released route's, all planned). Its own timing after fill misses both ways on one endpoint each::

   final func ss setup WNS -102.0 ps, TNS -102.0 ps, hold WNS 13.0 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 37.2 ps, TNS 0.0 ps, hold WNS -14.9 ps, TNS -14.9 ps (extracted)

.. list-table:: ECO endpoints of run 4, placement estimates against the extraction
   :header-rows: 1

   * - Path
     - Repair, estimates
     - Final, extracted
   * - ``rst_n`` into ``u_axil.open_reg`` (setup, SS)
     - +2.7 ps
     - -102.0 ps
   * - ``u_axil.write_data[2]_reg`` into ``u_regs.nonfinite_reg`` (hold, FF)
     - over 45 ps
     - -14.9 ps
   * - ``rst_n`` into ``reset_request_west_n_reg`` (setup, SS, released path whose last hop was routed again)
     - -1.6 ps (trial)
     - +0.2 ps

Both misses lie on paths between ``clk`` and ``s_axi_aclk``. On placement estimates, which the repair makes for
every net, clock nets included, the ``s_axi_aclk`` tree reached ``u_axil.open_reg`` 614 ps after its port at SS (the
trial of the same edit); on the extraction it arrives at 547 ps, 67 ps earlier, and the data path from ``rst_n`` to
the register's input, its last hop routed again, is 29 ps slower than estimated. The hold miss is a launch by an
``s_axi_aclk`` register (``u_axil.write_data[2]_reg``, clocked at 310 ps at FF) into a ``clk`` register on the new
logic; its estimate was not kept, so the clock's share of the gap there was not measured. ECO run 3 missed hold on the same two endpoints, which its record read as a gap between
estimated and routed wires; its reports were lost with its machine, so the cause there was not read again. In run 4
the larger hold margin did not cover the miss. The released wires, the clock trees included, have an extraction of their own, so the repair
must time the released nets on it and estimate only the new and changed ones. The ``rst_n`` path into
``u_axil.open_reg`` also needs its capture clock later by some 100 ps, as the request registers have (three
``BUFx2`` pads on the west copy), or a register of its own on ``s_axi_aclk`` beside the west copy that gates the
ready outputs; neither is in the flow yet.

Its sign-off is in section "Sign-off of ECO run 4".

Sign-off of ECO run 4
---------------------

``make signoff-top-eco1`` (``signoff run signoff/wge_top_eco1.toml -j 12``) ran on ECO run 4's final database with
the pending list of 8c932f0, which still held ECO run 2's rows for ``slack``, ``parasitics`` and ``lvs``. It took 60
minutes and ended::

   SIGNOFF FAIL wge_top_eco1 (not signed off): 27 passed; failed: lvs, parasitics, record; open: slack; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off of ECO run 4
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, equiv, structure, design, bench (16 of 16), crossings, frozen (7 of 7, the six new clock sinks
       and the six removed gates as exceptions), coverage, gatesim (24 of 24), rtl, mutants, grid, power,
       placement, macros, electrical, corners, ir, exceptions, clocks (16 of 16), constrained, sdc, drc, routing,
       levels, goals (6 of 6: 127 cells added, 6 removed, 258 nets rerouted at most, no cell moved)
   * - every item passes, and the check fails only on the stale pending row
     - ``lvs`` (7 of 8: ``nothing fails under the pending row wge_top_eco1:lvs: remove the row``), ``parasitics``
       (3 of 4, the same)
   * - open on the pending row
     - ``slack``, 32 of 36 items
   * - error
     - ``record``: ``runs/signoff.csv has no row for wge_top_eco1``; the figures are written with ``make
       signoff-record`` once the ECO signs off, and the check stands in the pending list until then
   * - not applicable
     - rebuilt, antenna, faults

The misses of ``slack``::

   fail setup/func/SS: -0.10103 ns (at least 0), rst_n to u_axil.open_reg/D; 1 of 24268 endpoints miss
   fail setup/func/TT: -0.010141 ns (at least 0), rst_n to u_axil.open_reg/D; 1 of 24268 endpoints miss
   fail hold/func/FF: -0.01489 ns (at least 0), u_axil.write_data[2]_reg/QN to u_regs.nonfinite_reg/D; 1 of 24268 endpoints miss
   fail hold/shift/FF: -0.01489 ns (at least 0), u_axil.write_data[2]_reg/QN to u_regs.nonfinite_reg/D; 1 of 24268 endpoints miss

The scan enable branches and the rule that keeps a cell drawing M2 under free tracks (d51e3f5) are therefore
confirmed by ``lvs`` and ``parasitics``, and the rows of ECO run 2 for those checks are taken out of the pending
list. The project's checks on the same top (``make checks`` with the ECO's database, netlist, stitch file and patched
RTL) pass: scan shift simulation of the tile's 4 chains and the top's 9 chains (chains 4 to 8 of 1,424, 1,480,
1,467, 1,534 and 88 flip-flops), four-state reset simulation after 4- and 16-cycle resets, SLVT share 9.1% and the
floorplan checks.

``make eco1-compare`` on the same database:

.. list-table:: Before and after ECO run 4 (own timing on each extraction)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup at SS
     - +4.0 ps
     - -102.0 ps (``u_axil.open_reg``)
   * - worst hold at FF
     - +5.6 ps
     - -14.9 ps (``u_regs.nonfinite_reg``)
   * - ``clk`` to ``s_axi_aclk``, setup at SS
     - +37.7 ps
     - -102.0 ps
   * - ``clk`` to ``s_axi_aclk``, hold at FF
     - +25.9 ps
     - +26.2 ps
   * - ``s_axi_aclk`` to ``clk``, setup at SS
     - +73.7 ps
     - +59.5 ps
   * - ``s_axi_aclk`` to ``clk``, hold at FF
     - +16.2 ps
     - -14.9 ps
   * - ``m_res_`` input registers, clock arrival at SS (mean, spread)
     - 21 registers, 617.5 ps, 11.9 ps
     - 22 registers, 618.0 ps, 12.5 ps
   * - ``s_axi_`` input registers, clock arrival at SS (mean, spread)
     - 85 registers, 661.7 ps, 13.5 ps
     - 85 registers, 662.0 ps, 13.3 ps

ECO run 5: the repair on the released extraction, and clock pads on the ready register
------------------------------------------------------------------------------------------

ECO run 5 is ``make eco1-final`` on the same rebuild of release 1.0, with the flow of the commit that adds this
section except two points named below. Its repair times every released net on the released top's extraction and each
new or changed net on an estimate written into a copy of it (*Floorplan of wge_top*, section ECO 1). The two views of
the same edit differ where run 4 missed::

   eco1 design ss ECO endpoints: setup -23.4 ps, hold -90.5 ps                                 (placement estimates)
   eco1 design ss ECO endpoints: setup -124.1 ps, hold -67.9 ps   (released extraction, ECO nets estimated)

On the edit's database, timed both ways in a probe, the ``s_axi_aclk`` tree reaches ``u_axil.open_reg/CLK`` at
2391.7 ps on placement estimates and at 2294.1 ps on the extraction, 98 ps earlier; the extraction gives 2294.4 ps in
run 4's final timing. The repair sized ``eco1_gate_76`` (``AND3x2_ASAP7_75t_SL``, -104.5 ps on ``u_axil.open_reg/D``)
and then gave the register eight ``BUFx2`` pads::

   eco1 clock pads: u_axil.open_reg, 8 pads, input 24.7 ps, launched paths 418.6 ps
   eco1 hold: 26 delay cells on the hold paths of ECO endpoints
   eco1 repaired ss ECO endpoints: setup 24.9 ps, hold 56.2 ps
   eco1 repaired ff ECO endpoints: setup 104.5 ps, hold 26.0 ps

The repair added 41 cells (7 slew buffers, 8 pads, 26 delay cells); 236 nets were routed in 1,925 s with 0
violations, and ``ECO1_WIRES PASS`` (248 nets). Its own timing after fill met setup and missed hold on one path::

   final func ss setup WNS 0.1 ps, TNS 0.0 ps, hold WNS -58.8 ps, TNS -58.8 ps (extracted)
   final func ff setup WNS 111.8 ps, TNS 0.0 ps, hold WNS -39.0 ps, TNS -39.0 ps (extracted)

The hold miss is the scan path from ``u_axil.aw_full_reg/QN`` into ``u_axil.open_reg/SI``: both registers hang on
the same leaf, and the eight pads put the second one's clock 89 ps later at FF. The register's scan input was not an
ECO endpoint. The worst setup is the released path from
``rst_n`` into ``reset_request_west_n_reg``, +0.07 ps against +3.98 ps on the released database's own extraction.
The line's last hop, routed again with the gate on it, is 0.7 ps slower (9.76 ps of wire to the data pin against
9.10 ps, 70.7 um against 69.3 um); the other 3.3 ps are the reference of the budget: the register nearest the mean
``clk`` arrival, from which the budget counts, is ``grad_bus_data[420]_reg`` at 631.5 ps in run 5 and
``grad_bus_data[115]_reg`` at 628.2 ps on the released database. ``rst_n`` into ``u_axil.open_reg`` met with at
least 25.7 ps (not among the ten worst of its group).

The commit therefore adds two points that run 5 lacked: a port sampler's scan input and the data input of the
request register whose line its gate joins are ECO endpoints, and the pads come before the sizing, so that a gate on
the line is sized only if the pads cannot close its path.

ECO run 6
---------

ECO run 6 is ``make eco1-final`` at 8df4208 on the same rebuild, after run 5 in the same build folder, so the edit
and every later step ran again. The edit's plan is run 5's with the two new endpoints. With the pads first, the gate
on the line stays ``AND3x1_ASAP7_75t_L`` and the register takes nine pads::

   eco1 clock pads: u_axil.open_reg, 9 pads, input 21.6 ps, launched paths 400.0 ps
   eco1 size: 3 new gates resized
   eco1 hold: 29 delay cells on the hold paths of ECO endpoints
   eco1 repaired ss ECO endpoints: setup 3.3 ps, hold 56.2 ps
   eco1 repaired ff ECO endpoints: setup 103.8 ps, hold 26.0 ps
   eco1 endpoint under its margins: reset_request_west_n_reg/D setup 3.3 ps at SS, hold 154.4 ps
   eco1 repair: 45 cells added by the repair, 0 released cells changed
   eco1 repair: 241 nets to route, 6 clock leaves keep their wires

Three of the delay cells went in front of ``u_axil.open_reg/SI``. The route took 1,509 s and ended with 0 violations,
the join found no marker, and ``ECO1_WIRES PASS`` (253 nets with wires other than the released route's, all
planned). Its own timing after fill meets both ways in both modes::

   final func ss setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps (extracted)
   final func ff setup WNS 115.5 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps (extracted)
   final shift ss setup WNS 1662.5 ps, TNS 0.0 ps, hold WNS 13.0 ps, TNS 0.0 ps (extracted)
   final shift ff setup WNS 1965.8 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps (extracted)

.. list-table:: Paths of the ECO, run 6's own timing on its extraction
   :header-rows: 1

   * - Path
     - Repair
     - Final
   * - ``rst_n`` into ``u_axil.open_reg`` (setup, SS)
     - +21.6 ps
     - +35.4 ps
   * - ``rst_n`` into ``reset_request_west_n_reg`` (setup, SS, released path whose last hop was routed again)
     - +3.3 ps
     - +0.11 ps
   * - worst hold at FF
     - +26.0 ps (ECO endpoints)
     - +5.6 ps (released, ``u_egress.entry[162]_reg`` into ``reset_request_east_n_reg/SI``)

The worst setup is the released ``rst_n`` line into the west request register, 3.9 ps below its +3.98 ps on the
released database, for the reasons read in run 5: the reference register of the budget (3.3 ps) and the hop's
wire (0.6 ps). The repair's estimate of the hop was 3.2 ps too kind.

Sign-off of ECO run 6
---------------------

``signoff run signoff/wge_top_eco1.toml --out build/signoff/wge_top_eco1 -j 12 --record`` ran on ECO run 6's final
database at 8df4208 with ``signoff/pending`` emptied, since both of its rows (``slack`` and ``record``) were to be
judged. It took 50 minutes and ended::

   SIGNOFF PASS wge_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``: it wrote the ECO's 14 figures into ``runs/signoff.csv``
(the rows of ``wge_top_eco1``). A second run on the same database at 30abd3a, without ``--record`` and with its own
output folder (``build/signoff/wge_top_eco1_compare``), compared them with the committed record and took 47
minutes::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wge_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal the first run's, setup slack 0.002193 ns and hold slack 0.005642 ns among them. The 30 checks that passed are lock, size, structure, equiv, design, bench (16 of 16),
frozen (7 of 7; 15 clock-tree changes allowed: the six new registers, ``u_axil.open_reg`` and its nine pads),
coverage, crossings, gatesim (24 of 24), rtl, mutants, lvs (7 of 7), placement, grid, parasitics, electrical,
slack (36 of 36), corners, exceptions, clocks (16 of 16), constrained, sdc, drc, power, macros, ir, routing, levels
and goals (6 of 6).

.. list-table:: Sign-off of ECO run 6, worst items
   :header-rows: 1

   * - Item
     - Figure
   * - setup, ``func``, SS
     - +2.2 ps, ``rst_n`` into ``reset_request_west_n_reg``
   * - setup, ``func``, TT
     - +77.5 ps, the same path
   * - setup, ``func``, FF
     - +114.8 ps, ``rst_n`` into ``u_axil.open_reg``
   * - hold, ``func``, FF and SS
     - +5.6 ps (``u_egress.entry[162]_reg`` into ``reset_request_east_n_reg/SI``), +13.0 ps
   * - ``shift``
     - setup +1,662.4 ps at SS, hold +5.6 ps at FF
   * - port skew at SS
     - ``clk`` 36.4 ps (limit 44.4 ps), ``s_axi_aclk`` 7.0 ps over 84 port registers (limit 88.9 ps);
       ``u_axil.open_reg`` is clocked apart on purpose and not among them
   * - clock slew at TT
     - 46.9 ps (limit 60 ps)
   * - IR drop
     - VSS 1.63% (11.4 mV), VDD 1.43% (10.0 mV), both at ``psum_bank[5]``
   * - power at TT on the workload
     - 465.6 mW
   * - goals
     - 128 cells added (at most 128), 6 removed, 261 nets rerouted (at most 261), 0 moved

The project's checks on the same top (``make checks`` with the ECO's database, netlist, stitch file and patched RTL)
pass: scan shift simulation of the tile's 4 chains and the top's 9 chains (chains 4 to 8 of 1,424, 1,480, 1,467,
1,534 and 88 flip-flops), four-state reset simulation after 4- and 16-cycle resets, SLVT share 9.1% (2,986 of 32,783
cells) and the floorplan checks (``runs/check-*.txt``).

``make eco1-compare`` on the same database, and release 1.0's sign-off (run U) beside ECO run 6's:

.. list-table:: Before and after ECO 1 (ECO run 6)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO run 6
   * - cells added, removed, moved; nets rerouted
     - 
     - 128, 6, 0; 261
   * - setup at SS, sign-off
     - +3.0 ps (run U)
     - +2.2 ps
   * - hold at FF, sign-off
     - +5.6 ps (run U)
     - +5.6 ps
   * - worst setup at SS, own timing on each extraction
     - +4.0 ps
     - +0.1 ps
   * - ``clk`` to ``s_axi_aclk``, setup at SS and hold at FF, own timing
     - +37.7 ps, +25.9 ps
     - +28.2 ps, +20.5 ps (``u_axil.open_reg``)
   * - ``s_axi_aclk`` to ``clk``, setup at SS and hold at FF, own timing
     - +73.7 ps, +16.2 ps
     - +58.9 ps, +20.8 ps (``u_regs.nonfinite_reg``)
   * - ``clk`` port registers, skew at SS, sign-off
     - 36.5 ps (run U)
     - 36.4 ps
   * - ``s_axi_aclk`` port registers, skew at SS, sign-off
     - 6.8 ps (run U)
     - 7.0 ps
   * - ``s_axi_`` input registers, clock arrival at SS, own timing (mean, spread)
     - 85 registers, 661.7 ps, 13.5 ps
     - 85 registers, 664.4 ps, 182.0 ps, ``u_axil.open_reg`` at 838.6 ps included
   * - IR drop, VSS and VDD
     - 1.63%, 1.43% (run U)
     - 1.63%, 1.43%
   * - power at TT
     - 465.6 mW (run U)
     - 465.6 mW

``make eco1-compare`` counts every register on a port path, the one clocked apart on purpose included; sign-off's
port-skew bar leaves it out (``timing.offset``).

.. figure:: wge_top_eco1_corner.png

   The south-west corner of ECO run 6's top, 50 x 45 um from the die's corner (``make eco1-picture``): released
   cells pale grey, new gates blue, delay cells green, clock pads red, new registers orange and changed registers
   purple, with the wires of the 241 routed nets by layer (M2 dark grey, M3 teal, M4 yellow, M5 brown, M6 pink). The
   nine pads stand at ``u_axil.open_reg`` near the south edge, the gate that reads ``rst_n`` and the delay cells of
   its other inputs beside ``reset_request_west_n_reg`` some 35 um north; the grey block is an SRAM.

Flat timing on ECO run 6
------------------------

``make flat-timing clock-report FLAT_TOP_OUT=build/signoff/wge_top_eco1`` read the tile's sign-off and ECO run 6's
sign-off (netlists and extractions) with every tile flat; its reports are ``runs/timing/flat_*.txt`` and
``runs/timing/clock_*.txt``.

.. list-table:: Flat timing of ECO run 6's top with its tiles
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst crossing
   * - ``func``, SS
     - +3.0 ps
     - +13.0 ps
     - hold tile to top +13.6 ps
   * - ``func``, FF
     - +113.8 ps
     - +1.1 ps
     - hold tile to top +1.1 ps
   * - ``shift``, SS
     - +1,662.4 ps
     - +13.0 ps
     - hold tile to top +13.6 ps
   * - ``shift``, FF
     - +1,966.0 ps
     - +1.1 ps
     - hold tile to top +1.1 ps

Clock insertion across both levels: ``clk`` registers 629.0 ps mean at SS and 403.4 ps at FF, as in release 1.0;
``s_axi_aclk`` registers 664.2 ps and 423.6 ps (661.6 ps and 422.1 ps in release 1.0), the spread of 182.0 ps at SS
being ``u_axil.open_reg`` with its pads at 838.6 ps.

Checks of the ECO flow seen failing
-----------------------------------

``scripts/eco1_wires.py`` failed on ECO run 1 (above). The ``join`` session's marker check was run on ECO run 2's
routed database with a router report that held one short of the leaf ``clknet_leaf_4_clock_tap_0_net`` on the clock
pin of its anchor ``u_regs.done_reg`` and one short between two other nets; it accepted the first and failed on the
second::

   eco1 marker: Short  srcs: net:_00005_ net:eco1_net_12  bbox = (900.0000, 50.0000) - (900.1000, 50.1000) on Layer M3
   eco1 route markers: 1 on branch anchors, 1 others
   eco1 route violations: 1

``scripts/eco1_spef.py`` was run on the released extraction (``C_UNIT 1 PF``) with a file of estimated nets written
in femtofarads by a probe, before the writer was changed to the extraction's units, and stopped::

   eco1_spef: units of /var/cache/wge/probe/open.spef ({'*DIVIDER': '/', '*DELIMITER': ':', '*T_UNIT': '1 NS', '*C_UNIT': '1 FF', '*R_UNIT': '1 OHM', '*L_UNIT': '1 HENRY'}) are not those of build/wge_top_eco1/6_eco1_0_base.spef ({'*DIVIDER': '/', '*DELIMITER': ':', '*T_UNIT': '1 NS', '*C_UNIT': '1 PF', '*R_UNIT': '1 OHM', '*L_UNIT': '1 HENRY'})

The wire decoding that ``scripts/eco1_edit.py`` and ``scripts/eco1_wires.py`` share was moved into one function after
these runs; the edit on the rebuilt database gave the same plan and placements as before, and the wire check the
same report on ECO run 2. The leaf fanout limit of the edit and the encoding checks of ``scripts/eco1_wire_type.py``
have not been seen failing.

Open
----

- Release 1.1: one uninterrupted ``make signoff`` from a clean checkout, the release runs of ``wge_tile`` and
  ``wge_top_eco1`` and the hand-off of the ECO's top. ECO run 6 and its sign-off ran in a build folder that held
  ECO runs 4 and 5 and the rebuild of release 1.0, not in one ``make signoff``.

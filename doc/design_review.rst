Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each fault below was shown with a failing case and fixed in the plan before the RTL was written. A second
reading of the plan later added case S1. Bench runs are named as in *Verification* (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Block handover. Loading of block b+1 could start only when block b started. The last beat then passed the port
       register and three write-bus ranks and landed 2 to 5 cycles after block b+1 was due, so a block cost 514 to 518
       cycles (126.5 to 127.5 MACs per column per cycle against 128.0).
     - high
     - Activation ingress FIFO. Block b+1 is accepted once the start of block b is decided, and is started on the
       count of accepted beats. The cycle budget is in *Bank schedule*.
     - bench ``workload`` (``FIGURE macs_per_column_cycle``, goal 128.0)
   * - R2
     - Alignment frame. Aligning to the largest exponent sum, one binade below the product's own exponent, turns E4M3
       0x3C times E5M2 0x66 plus products 2\ :sup:`-13` and 2\ :sup:`-16` into 0x45100001 instead of 0x45100000.
     - high
     - The frame is the largest product exponent, the exponent sum plus the leading-one position of the 7-bit
       significand product.
     - model unit tests (both vectors), bench ``mixed`` data in ``backpressure`` and every result compared with the
       model
   * - R3
     - Result beat. 4 x ``COLUMNS`` FP32 values do not fit a 128-bit beat, and 8,192 values were counted for a 2,048
       value kernel.
     - low
     - Beat 128 g + k carries channel 4 g + j in lane j.
     - bench result checker in every run
   * - R4
     - ``scan_en`` through a top register. In shift the register loads its chain neighbour, so the tiles' enable
       follows the pattern and every tile chain is corrupted.
     - high
     - ``scan_en`` reaches the tiles and clock gates from its port through buffers only.
     - scan shift simulation through every chain (``make check-scan``), on the tile's final netlist and the placed
       top's netlist
   * - R5
     - Reset during a stall. With ``m_res_ready`` low in the last block ``adv`` is 0, every pipeline clock is gated
       and a ``rst_n`` pulse never reaches the valid bits. Stale partials then reach the emptied FIFO.
     - high
     - Clock gates are enabled by ``adv`` or the local reset. The shortest ``rst_n`` pulse is specified.
     - bench ``reset_stall``
   * - R6
     - AXI to core on a 2:1 clock. A level raised on ``s_axi_aclk`` is sampled twice on ``clk``, so START is seen
       twice and sets the busy error, and a one-cycle response pulse falls before the next ``s_axi_aclk`` edge.
     - medium
     - Requests cross as toggles detected by edge on ``clk``, and responses return as toggles.
     - bench ``registers`` (back-to-back accesses, START then STATUS)
   * - R7
     - Gradient starvation. If the gradient bank of block b+1 fills after group 3 of block b has started, the only
       shadow trigger has passed and the job hangs, or group 0 of block b+1 computes with old gradients.
     - medium
     - The shadow load starts when the bank is full and tile 0 has taken the current group. The next group or block
       is admitted only when all 64 shadow words are written, and the first block uses the same path.
     - bench ``slow_gradient``
   * - R8
     - Cell ceilings. The size check passes at 1.5 times ``cells``, so the locked 50,000 and 34,000 would pass 75,000
       and 51,000 cells.
     - medium
     - The locked figures stay as ceilings at twice the planned sizes. The project holds its own count to the
       planned 25,000 and 17,000 and sets ``COLUMNS`` nearest to it.
     - first synthesis cell count in *Runs* and *Floorplan of wge_tile*
   * - R9
     - Stage budget. About 740 ps per stage is out of reach with SDFHx1 at SS (667 ps RVT, 703 ps LVT).
     - medium
     - LVT scan flip-flops and clock buffers, stages cut to about 700 ps.
     - stage-balance report after routing (``make stage-balance``) on the tile's sign-off outputs of run U: every
       stage within 68.4 ps of the slowest, against 130 ps; the tile's sign-off setup at SS is +4.5 ps (run U)
   * - R10
     - AXI clock skew. The ``clk`` registers arrive about 565 ps after the port at SS while a shallow ``s_axi_aclk``
       tree arrives 100 to 150 ps after its port, so core-to-AXI setup shrinks to about 470 ps and AXI-to-core bits
       need about 280 ps of hold delay at FF.
     - medium
     - The ``s_axi_aclk`` tree is built to the insertion delay of the ``clk`` registers at both corners. The port
       skew is stated in *Integration* and modelled in the constraints.
     - sign-off timing in ``func`` at SS and FF and flat timing. On run D the ``s_axi_aclk`` registers arrived
       73 ps before the ``clk`` registers' mean at SS, and setup from ``s_axi_aclk`` into ``clk`` missed by 15.5 ps.
       On run U's final layout the sign-off's ``clocks`` check passes (``s_axi_aclk`` port registers within 6.8 ps
       of their mean, ``clk`` port registers within 36.5 ps against 44.4 ps), every path between the clocks meets
       in the top's sign-off and in flat timing at SS and FF, and the ``s_axi_aclk`` registers' mean lies 32.6 ps
       after that of the ``clk`` registers at SS and 18.7 ps after it at FF (*Closure of wge_top*, section "Run U")
   * - R11
     - Tile supply pins. With no power on M7, a 40 um tile gets at most one M9 feed column and its current runs
       along 0.288 um M6 pins, a drop that neither level measures.
     - medium-low
     - Vertical M7 straps over every tile at 5.4 to 10.8 um pitch, joined to the tile's M6 pins and to M8. The top's
       2% is taken at the tile pins.
     - sign-off ``ir``: 0.47% in the tile (limit 1%). At the top on run D VSS dropped 3.19% against 2%, because
       the last VSS rail under the tiles had no via to the straps; with the rows stopped one row short of the halos
       the top's sign-off on run U drops 1.63% on VSS and 1.43% on VDD, and passes
   * - R12
     - SRAM clock tap. A 40 ps tap at SS is about 23 ps at FF against the macros' 50 ps hold. The reason given
       against ``CHAIN_LATENCY`` 5 or 6 was wrong.
     - low
     - The tap is sized at FF with hold buffers for the rest. At 4 or more the shadow loader overtakes the stagger.
     - sign-off hold at FF at the top: on run D the worst SRAM pin, ``pair[3].set[1]`` ``addr_in[4]``, missed by
       0.9 ps, and on run E the SRAM data inputs by 30.6 ps. With the SRAM taps trimmed on the extraction and both
       repair passes on the routed database, the top's sign-off on run U meets hold at FF by 5.6 ps on every
       endpoint, SRAM pins included; bench with ``CHAIN_LATENCY`` 3
   * - S1
     - A reset of one clock domain alone makes a false toggle edge. After an odd number of writes the request toggle
       and its copy are both 1. An AXI reset alone clears the toggle, the core sees an edge and repeats the last write
       (START), starting a job that nobody requested. A core reset alone clears the copy and repeats the write too.
     - high
     - While either reset is active, every toggle receiver copies its incoming toggle without acting. Requests in
       flight are dropped, and the AXI side answers SLVERR after a core reset.
     - bench ``axi_reset`` and ``core_reset`` (after odd and even request counts)

Points that were checked and held: the memory capacities, the read slots of a pair's bank, the absence of a read and
a write on one bank in one cycle, the free flags, the chain alignment of slice and partial in every tile, the gradient
bank windows, the reuse distance of the partial banks, the tile outline and pins, the 26 macros in the strip, the
channel width, the neighbour hop and SRAM read budgets, the top's port budgets and the IR split.

ECO 1
-----

The functional ECO that adds ``STATUS.NONFINITE`` and ``CONFIG.REVISION`` (*Specification*, section Non-finite
results) was given, with the requirements and the plan, to a reviewer who had no part in it and worked cases through
the change and the released layout. The plan was fixed as below before the patch was written.

.. list-table:: Findings on ECO 1
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Fill. The ECO opened the released final database, in which every free site holds a filler, so no new cell or
       repair buffer has a free site, and removing fillers fails the frozen placement check.
     - medium
     - The ECO starts from the released routed database before fill (``6_2_eco2.odb``), and fill follows the ECO.
       The ``[frozen]`` table compares with that database.
     - ECO sign-off ``frozen`` and ``placement``, passed on ECO run 6 (*ECO 1 on wge_top*, section "Sign-off of
       ECO run 6")
   * - E2
     - Clock leaves. Each new flip-flop joins the clock leaf of its neighbour, which may be a port register or a
       register-file leaf matched to ``s_axi_aclk``, and rerouting that leaf moves every sink on it. A frozen clock
       tree then fails, or a loosened table says nothing.
     - medium
     - New flip-flops join the leaves of the job-end registers as added branches, with the leaves' wires kept. The
       ``[frozen]`` table keeps the clock tree and names the leaves that gain a sink. Port-register skew and
       ``clk`` to ``s_axi_aclk`` hold are reported before and after at SS and FF.
     - ECO sign-off ``clocks`` and ``slack`` at SS, TT and FF, passed on ECO run 6, and the before-and-after table
       (*ECO 1 on wge_top*, section "Sign-off of ECO run 6"); the leaves' wires are compared with the release's by
       ``scripts/eco1_wires.py`` after the route
   * - E3
     - Frozen reference. Routed databases are not committed, so the ECO patches, and is compared with, a rebuild of
       1.0. After a tool update that rebuild can differ from the shipped layout in nearly every cell, and the ECO
       still passes.
     - medium
     - A fingerprint of release 1.0's top (``eco/wge_top_1.0.fingerprint``: instances with master, place and
       orientation, connections, tool versions), written from a clean rebuild at the release commit, is committed
       as text, and the ECO stops before its first step on a mismatch.
     - ``make eco1-fingerprint`` on the clean rebuild, and its failure on the databases of the rebuild's detailed
       route and first repair pass (``runs/eco1-fingerprint.txt``)
   * - E4
     - Revision. A driver for 1.1 on an engine of release 1.0 reads ``STATUS[2]`` as 0 and takes an infinity for a
       finite result.
     - medium
     - ``CONFIG[19:16]`` is ``REVISION``: 0 in release 1.0, 1 from ECO 1 on.
     - bench ``registers`` and ``nonfinite`` (``CONFIG`` 0x00011034) on the ECO's RTL, passed; ``gatesim`` on its
       final netlist, passed in the sign-off of ECO run 6
   * - E5
     - START against a set. A set that meets a ``START`` at one edge can only come from the previous job, and set
       priority would carry it into the new job.
     - low
     - A ``START`` clears ``NONFINITE`` whatever arrives at the same edge, and a set wins only against a write of 1.
       With every set of a job arriving no later than its ``DONE`` and a ``START`` refused while ``BUSY``, the case
       does not arise.
     - bench ``nonfinite``: a NaN in the last beat and a ``START`` swept onto the first edge at which it is accepted
       (the flag reads 0 after it); the hand mutant with set priority survives, as the case does not arise

Points that were checked and held: setting only on accepted beats with ``m_res_ready`` held low, unused lanes, a
NaN in the first beat and an infinity in the last, back-to-back jobs, a write of 1 meeting a set, ``rst_n`` alone
and ``s_axi_aresetn`` alone in mid-job, the ``STATUS`` paths at half the core clock, scan stitching on ``clk``, the
``m_res_ready`` port budget through the detector, hold on the new paths, the untouched tile and the top's cell
ceiling.

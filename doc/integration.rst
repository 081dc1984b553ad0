Integration
===========

``wge_top`` is one Scup-WGE engine, hardened on ASAP7 as a block that the chip places 384 times. It is a strip of
981.018 x 231.120 um. Sixteen instances of the hardened tile ``wge_tile`` stand in a row along its north edge, the
sixteen activation banks lie below them along the south edge, the gradient banks and the AXI4-Lite slave sit at
the west end, and the partial banks and the result egress at the east end. The activation and gradient streams
enter on the west edge and the result stream leaves on the east edge. The clocks, the resets, AXI4-Lite and scan
use the south edge, and the north edge has no pin. The block has one supply pair, fed from M9.

The block has two clocks (``clk`` and ``s_axi_aclk``), and the chip derives ``s_axi_aclk`` from ``clk``. Both
levels are signed off (*Sign-off status*).

Sources of figures
------------------

Each figure in this note names the run that measured it. Limits and budgets come from the constraints and the
sign-off limits, and need no run.

.. list-table:: Runs cited
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Record
   * - run U
     - 78acef6, picked up at fada3d0
     - ``make signoff`` in a clean clone on an empty build folder: both levels to GDS, both sign-off runs
       (``SIGNOFF PASS``), the project's checks and flat timing, then the release runs of both levels and
       ``make handoff``
     - *Closure of wge_top*, section "Run U"
   * - run S
     - ec9c585 to efd9fbc (flows of 7180dd3)
     - ``make signoff`` on an empty build folder: both levels to GDS, the tile's sign-off (``SIGNOFF PASS``), the
       top's sign-off (three items open), the project's checks and flat timing
     - *Closure of wge_top*, section "Run S"
   * - run E
     - flow of 2321b98
     - ``make top-final``, then sign-off's slack, clocks, electrical and ir checks alone on its final database
     - *Closure of wge_top*
   * - run D
     - 0f89a86
     - ``make top-final`` and a whole sign-off run of the top, with flat timing of both levels
     - *Sign-off of wge_top*, and *Timing checks across levels*, section "Results on the final levels"

Run U is the run that signs the design off and that the views come from. Its outline and pins are those of runs
D, E and S. Tables that name an earlier run were not measured again on run U.

Outline and keep-outs
---------------------

.. list-table:: Outline, run U
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 981.018 x 231.120 um (226,733 um2), the same as in runs D, E and S
   * - core
     - 976.698 x 226.800 um, 2.16 um inside the outline on all four sides
   * - obstruction in the abstract
     - M1 to M9 and the threshold-voltage layers, over the whole width from y = 0 to 228.983 um
   * - halo inside the block
     - 1.08 um around each tile and SRAM

The margin between the outline and the core holds no cell, only the pins and the wires that reach them. Because
the abstract obstructs all metal layers over the block, the chip routes no wire across it and connects to it
only at its pins. The obstruction stops 2.137 um short of the north edge, in the margin above the core. The
project sets no halo outside the outline. The block's figures assume nothing of its surroundings beyond the
drivers and loads of *Port budgets* and the supply at the M9 pins.

Pins
----

Signal pins are rectangles of 0.024 x 0.216 um at the outline. They lie on M4 at a pitch of 0.288 um on the west
and east edges, and on M5 at a pitch of 0.192 um on the south edge. Bit 0 of a bus is its southmost or westmost
pin. The positions below are pin centres in the abstract of run U, measured from the lower-left corner of the
block. They are set by the floorplan script from the tile and SRAM sizes (*Floorplan of wge_top*, section "Ports").

.. list-table:: Signal pins, run U
   :header-rows: 1

   * - Edge, layer
     - Ports, in order from south or from west
     - First and last centre (um)
   * - west, M4
     - ``s_grad_valid``, ``s_grad_ready``, ``s_grad_data[0]`` to ``[63]``, ``s_act_valid``, ``s_act_ready``,
       ``s_act_data[0]`` to ``[255]`` (324 pins)
     - y = 48.156 to 141.180
   * - east, M4
     - ``m_res_valid``, ``m_res_ready``, ``m_res_last``, ``m_res_data[0]`` to ``[127]`` (131 pins)
     - y = 54.828 to 92.268
   * - south, west end, M5
     - ``s_axi_aclk``, ``s_axi_aresetn``, then the AW, W, B, AR and R channels, each as valid, ready and its
       buses in the order of *Interface*, then ``scan_in[8]``, ``scan_out[8]`` (110 pins)
     - x = 3.180 to 24.108
   * - south, west end, M5
     - ``scan_in[0]`` to ``[7]``
     - x = 26.316 to 27.660
   * - south, middle, M5
     - ``clk``, ``scan_en``, ``rst_n``, between tile pairs 3 and 4
     - x = 495.372 to 495.756
   * - south, east end, M5
     - ``scan_out[0]`` to ``[7]``
     - x = 946.428 to 947.772
   * - north
     - none
     -

Each switching signal port meets one buffer beside its pin, and the electrical check of sign-off on run U finds no
port without one. The abstract marks ``clk`` and ``s_axi_aclk`` as signal pins like the others, so the chip tools
must take the clocks from the constraints or from the Liberty views. The AXI4-Lite inputs ``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_wstrb[3:2]`` and ``s_axi_wdata[31:16]`` are not read, and ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are always 0, because the slave answers OKAY or SLVERR only (*Interface*, section "Register
map").

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin centre, south edge (um)
     - ``func`` period, waveform (ps)
     - ``shift`` period (ps)
   * - ``clk``
     - x = 495.372
     - 888.9, rising at 0 and falling at 444.45
     - 4000
   * - ``s_axi_aclk``
     - x = 3.180
     - 1777.8, rising at 0 and falling at 888.9
     - 4000

``s_axi_aclk`` is ``clk`` divided by two outside the block, and each of its rising edges must coincide with every
other rising edge of ``clk``. The block has no synchroniser between the two clocks. The AXI side passes each
request to ``clk`` as a toggle with its fields held, and every path between the clocks is timed as a single-cycle
path of 888.9 ps (*Scup-WGE specification*, section "Clocks"). The phase of the two clocks is therefore part of the
timing. Both clocks carry 27 ps of setup and 8 ps of hold uncertainty in both modes.

Port skew
~~~~~~~~~

The constraints assume that the ``s_axi_aclk`` port edge lies within 30 ps of the ``clk`` port edge, early or
late, at all corners and in both modes. They model it as a source latency of -30 ps to +30 ps on ``s_axi_aclk``.
The chip must hold its divider and both clock trees to this at the pins of the block, which lie about 492 um apart.

Inside the block the ``s_axi_aclk`` tree is built to the mean arrival of the ``clk`` registers. In run U the
``s_axi_aclk`` port registers arrive 3.6 ps after the mean of the ``clk`` port registers at SS, 2.1 ps before it at
TT and 8.4 ps before it at FF, and sign-off finds no path between the clocks that misses. Taken over all registers
of both levels, the tiles' included, the ``s_axi_aclk`` registers lie 32.6 ps after the ``clk`` mean at SS and
18.7 ps after it at FF (``make clock-report``). The table of paths below was measured on run E and not read again
on run U. In run E the
``s_axi_aclk`` registers arrive 31.9 ps after that mean at SS, 13.0 ps after it at TT and 0.4 ps before it at FF,
because the last trims aim at the register mean of the tiles, which lies above that of the top-level registers at
SS (*Closure of wge_top*, section "Sign-off checks on run E"). The timing below includes this offset.

.. list-table:: Paths between the clocks, sign-off's slack check on run E, ``func``
   :header-rows: 1

   * - Paths
     - Check, corner
     - Worst slack (ps)
     - Worst path
     - Reduced when ``s_axi_aclk`` arrives
   * - ``clk`` to ``s_axi_aclk``
     - hold, FF
     - +1.9
     - ``u_regs.settle[2]_reg`` to ``u_axil.open_reg``
     - late
   * - ``s_axi_aclk`` to ``clk``
     - setup, SS
     - +8.2
     - ``read_address[9]_reg`` to ``read_data[22]_reg``
     - late
   * - ``s_axi_aclk`` to ``clk``
     - hold, FF
     - +35.5
     - ``u_axil.write_address[2]_reg`` to ``u_regs.cycles[13]_reg``
     - early
   * - ``clk`` to ``s_axi_aclk``
     - setup, SS
     - +101.7
     - ``read_response_reg`` to ``s_axi_rdata[13]_reg``
     - early

These slacks already contain the 30 ps, so the margin beyond it is small on the late side. An ``s_axi_aclk`` port
edge more than about 32 ps after ``clk`` breaks hold from the register file into the AXI4-Lite slave at FF, and a
hold miss cannot be recovered by a slower clock. More than about 38 ps late breaks setup from the AXI4-Lite slave
into the core at SS. These paths carry the register accesses and the job start, so a miss loses or corrupts an
AXI4-Lite access. On the early side 35.5 ps remain beyond the 30 ps.

Reference arrival
~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers of the port's clock, not from the clock pin.
The chip must therefore clock its registers that exchange data with the block at these arrivals, or take the
difference out of its budget.

.. list-table:: Mean register arrival after the clock pin, sign-off on run U (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 586.4
     - 451.8
     - 375.6
   * - ``s_axi_aclk``
     - 590.0
     - 449.7
     - 367.2

The registers behind the ports spread around that mean. In run U the port registers lie within 36.5 ps of it, against
the 5% of the period that sign-off allows (44.4 ps for ``clk``). The three ``rst_n`` request registers are clocked
late on purpose and are left out of that bar (*Resets*).

Port budgets
------------

The budgets are those of *Constraints of wge_top*, section "Port budgets". An input budget is the latest time after
the reference arrival at which the chip may present new data at the pin. An output budget is the time that the
chip keeps for itself between the pin and the next edge. Inputs may change from the reference edge on, and outputs
hold their value until the reference edge (a ``-min`` delay of 0 on both).

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
   * - activation and gradient streams, west
     - ``s_act_*``, ``s_grad_*``
     - ``clk``
     - 400
     - 400
   * - result stream, east
     - ``m_res_*``
     - ``clk``
     - 356
     - 356
   * - AXI4-Lite, south
     - ``s_axi_*`` except ``s_axi_aclk``, ``s_axi_aresetn`` included
     - ``s_axi_aclk``
     - 890
     - 890
   * - core reset and chains 0 to 7, south
     - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 400
     - 400
   * - chain 8, south
     - ``scan_in[8]``, ``scan_out[8]``
     - ``s_axi_aclk``
     - 400
     - 400
   * - all ports in ``shift``
     - all but the clocks
     - ``s_axi_aclk`` for AXI4-Lite and chain 8, ``clk`` for the rest
     - 1600
     - 1600

Each input is timed with a ``BUFx2_ASAP7_75t_R`` driving it, the clock inputs included, and each output with a
load of 4 fF. A weaker driver or a larger load takes its delay out of the share of the chip.

Resets
------

``rst_n`` resets the core and ``s_axi_aresetn`` the AXI4-Lite side. Both are active low and synchronous, sampled by
registers of their clock, so the chip must assert and release each one in step with that clock and within the
budgets above. ``rst_n`` enters a first rank of three registers, one near the pin in the middle of the south edge
and one at each end of the strip. A second rank, copied per end and region, then resets the control registers,
the tiles included. Datapath registers have no reset. The three registers of the first rank take their clock up to
six pads late on purpose, so that ``rst_n`` reaches the ends within its budget (in run S the east copy two pads
and the west copy three, some 33 and 50 ps at SS); they are listed as clocked apart in the sign-off configuration.
From ECO 1 on, the AXI4-Lite slave's ready register, which samples ``rst_n`` at the end of the west copy's line, takes
its clock late through pads in the same way and is listed with them.
The chip's timing of ``rst_n`` is unaffected: its budget counts from the registers' mean arrival.

At power-up both resets are held low with both clocks running. ``rst_n`` must stay low for at least 4 ``clk``
cycles (*Scup-WGE specification*, section "Resets"). The four-state reset simulation of the RTL (``make
check-reset`` in run U) holds both low together for 4 and for 16 ``clk`` cycles and finds all stream, result
and AXI4-Lite control outputs known from the release on. The block needs no order between the two resets. While
either is low, each toggle receiver between the clocks copies its incoming toggle without acting on it, so either
reset may be released first and either may be applied alone.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The job is aborted and the pipelines are emptied, also while the stream is stalled. ``s_act_ready``,
       ``s_grad_ready`` and ``m_res_valid`` are low from the second ``clk`` edge of the reset until a new job
       starts. The registers return to their reset values. The AXI4-Lite ready signals are low at every
       ``s_axi_aclk`` edge after the first one that samples ``rst_n`` low, until the reset tree has left reset. A
       transaction that was already accepted, or that is taken at that first edge, completes with SLVERR and is not
       performed. The first access after the release is held off until the reset tree has left reset.
   * - ``s_axi_aresetn``
     - The AXI4-Lite channel state is cleared, and a transaction in progress is dropped without a response. The
       ready and response valid signals are low from the second ``s_axi_aclk`` edge of the reset. The job runs on
       and no register changes. The first access is accepted in the first cycle after the reset ends.

The edge counts are those that the testbench checks (*Verification*, section "Checks"), and the other effects
are those of the specification.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its supply pins are 39 M9 straps for each net, 1.6 um wide,
running from y = 2.151 to 228.969 um. In each step of 25 um along the strip a VSS strap has its left edge at
x = 7.36 + 25 k um and a VDD strap at x = 9.76 + 25 k um, for k = 0 to 38, so the two straps of a step are 0.8 um
apart. The grid below M9 is described in *Floorplan of wge_top*, section "Power grid".

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail from the bumps to the cells and divides it between the levels,
because their drops add. The tile is allowed 1% from its M6 supply pins, and the top 2% from the bumps to the tiles'
M6 pins and to the top-level cells.

.. list-table:: Static IR drop at TT on the workload
   :header-rows: 1

   * - Level, run
     - Limit
     - Fed at
     - VDD
     - VSS
   * - tile, bfd5303
     - 1%
     - its 30 M6 pin shapes per net
     - 0.37% (2.6 mV)
     - 0.47% (3.3 mV)
   * - top, run D
     - 2%
     - its 39 M9 pin shapes per net
     - 1.43%
     - 3.19% (22.3 mV), fails
   * - top, run E
     - 2%
     - its 39 M9 pin shapes per net
     - 1.43% (10.0 mV)
     - 1.63% (11.4 mV)
   * - top, run S
     - 2%
     - its 39 M9 pin shapes per net
     - 1.43% (10.0 mV)
     - 1.63% (11.4 mV)
   * - top, run U
     - 2%
     - its 39 M9 pin shapes per net
     - 1.43% (10.0 mV)
     - 1.63% (11.4 mV)

Sign-off holds each M9 pin shape at the supply voltage along its whole length. The figures of the top therefore
assume no bump pitch and contain no drop between the bumps and the M9 straps. That drop belongs to the 2% of the
top, so the bumps and the chip grid above the block must keep the M9 straps within what run U leaves of it, which
is 0.57% (4.0 mV) on VDD and 0.37% (2.6 mV) on VSS. The worst points of both nets lie at the east end, at
``psum_bank[5]`` (966.7, 92.2 um).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Power is measured on the testbench run that gives the sustained rate (``+test=workload``), a one-block and a
three-block job with both input streams always valid and the result stream always ready, which reach 512 MACs per
cycle in steady state. The power check of sign-off on run D gives 463.6 mW at TT in ``func``, averaged over the
2,943.5 ns of the run, which is about 0.66 A per rail.

.. list-table:: Power of the block, run D, TT
   :header-rows: 1

   * - Part
     - mW
     - Basis
   * - top-level cells
     - 27.9
     - final netlist and extraction of run D, activity of the workload run
   * - 16 tiles
     - 265.9
     - 16.62 mW each, from the tile's sign-off run on the same workload (bfd5303)
   * - 26 SRAMs
     - 169.8
     - the power of their Liberty views (106.8 mW), plus the specification's 3 mW for each ``fakeram7_64x256``
       and 1.5 mW for each ``fakeram_256x64`` and ``fakeregfile_128x64`` (63.0 mW)
   * - total
     - 463.6
     -

The power check of sign-off on run S gives 465.5 mW on the same basis, and on run U 465.6 mW, 435.7 mW of it in the tiles and SRAMs. Glitch power is
left out, because the activity comes from a simulation without cell delays.

Scan
----

The block has nine scan chains, from ``scan_in[c]`` to ``scan_out[c]``. No chain mixes clocks, so the chains need
no lockup latch.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Content
     - Flip-flops, run U
   * - 0 to 3
     - ``clk``
     - chain c of tiles 0 to 15 in order, from the west end to the east end
     - 14,384 each (16 x 899)
   * - 4 to 7
     - ``clk``
     - the top-level ``clk`` flip-flops, west to east, stitched by clock branch
     - 1,422, 1,478, 1,465, 1,534
   * - 8
     - ``s_axi_aclk``
     - the ``s_axi_aclk`` flip-flops
     - 88

The counts of chains 4 to 8 are those that run U's placement stage stitched. The scan shift simulation passed on all
nine chains of run U's final netlist, where only chain 6 inverts. The longest chains set a load at 14,384 shift cycles. The scan flip-flops (``SDFHx1``) have
an inverted output only, so each flip-flop inverts the shifted bit. Whether a chain inverts as a whole depends on
its length and on any inverter that repair placed in it, and the simulation reports it for each chain.

In shift, ``scan_en`` is held high, and both clocks run at 250 MHz from their pins, in phase, with the same 30 ps
port skew as in ``func``. ``scan_en`` is the test enable of all clock gates, so all gates are open. Capture runs
with ``scan_en`` low and is timed in ``func``. ``scan_en`` reaches the scan flip-flops and clock gates through
buffers only, and its transitions are not timed by the constraints. In run U, sign-off reads +1,686.5 ps of setup
at SS in ``shift`` and the same hold slack at FF as in ``func``, +5.6 ps.

Views
-----

``make handoff`` writes the views of the block into ``build/handoff/``. They are taken only from the databases that
the last sign-off run of each level judged. The views of release 1.0 come from run U.

- GDS of the top, with the tile's GDS in place. The SRAMs are empty cells, because the kit's SRAM macros have no
  layout.
- The abstract LEF of the top, with the outline, pins and obstructions given above.
- Liberty timing models of the top and of the tile, at SS and at FF.
- Netlists of both levels.
- SPEF of both levels. The kit has one set of extraction rules, so the SS and FF files are the same extraction.
- SDC of both levels for ``func`` and ``shift``, one file for each of SS and FF, read on the final layout and
  written with every port budget's reference register named. The project's own SDCs find that register by a
  helper of the sign-off tool, which these files do not need. They begin with ``set_units -time ps -capacitance
  fF``, so that a session with other units warns.
- The stage-balance report of the routed tile (68.4 ps between its slowest and fastest stage, limit 130 ps, tile
  of run U).

Each Liberty view is written in a session with only its corner loaded. With several corners loaded, the timing
model gives all views the clock-to-output of the slow corner and hides hold misses. The views are written from the
functional constraints without ``set_driving_cell``, because the model would otherwise count the driver of the
clock pin into each arc, about 25 ps. The top's views also leave out the source latency that models the port skew
of ``s_axi_aclk``, because the chip times its own skew between the clock pins. With it, the FF view of run U first
moved the clock-to-output of every ``s_axi_aclk`` output 60 ps early (the spread between the early and the late
source latency), and the read-back failed on 40 outputs (*Verification*, section "Read-back of the hand-off views"). Each input's setup and hold are a table over the input's transition (0 to
480 ps), timed with the 5% derate from an input delay of 0 on the clock that the input's budget names
(``flow/timing_model.tcl``). The timing model of the installed OpenSTA gives them as one number at the session's
transition and without derates: for the tile that was 18.5 ps optimistic on average at SS at 0 ps, and for the top
46.3 ps. The input pins' capacitance includes the level's own wire to its first cell. The top reads the tile through
its views only, so the timing of the top leaves out the paths inside the tiles, and the final figures across both
levels come from flat timing. The timing model keeps one clock-to-output arc for each output, timed on the latest path,
which made hold through the views optimistic: on run S's top views by up to 111.0 ps at SS and 64.6 ps at FF
(``s_grad_ready``) against sign-off, and on the tile's FF view enough to hide a hold miss of 8.2 ps from tile 15 into
the top. From run T on, the views by which hold is timed give each output's earliest clock-to-output instead: the
tile's TT and FF views and the top's FF view move each output's delay tables by the difference between its earliest
and latest arrival, timed without derates as the model is (``flow/timing_model.tcl``; on the tile of run S that was
up to 13.4 ps at FF and 18.1 ps at TT). The SS views keep the latest path. Setup through a TT or FF view, and
hold through an SS view, are therefore optimistic by that difference; the chip times those from the netlist and SPEF
where they bind.

Sign-off status
---------------

Both levels are signed off in run U. The tile's sign-off run ends ``SIGNOFF PASS`` with 27 checks passed, among
them setup (+4.5 ps at SS), hold (+4.9 ps at FF), DRC, LVS and IR drop (0.47%). The top's sign-off run ends
``SIGNOFF PASS`` with 29 checks passed, among them setup (+3.0 ps at SS, ``rst_n`` into the west reset request
register), hold (+5.6 ps at FF), slew and capacitance, the port buffers, clocks, routing, LVS, DRC, IR drop (1.63%),
crossings, macros, the bench, coverage, gate-level simulation, mutants and the levels check. The release runs of both
levels (``signoff run --release``) end ``SIGNOFF PASS``. Flat timing across both levels meets in ``func`` and
``shift`` at SS and FF, the thinnest margin being hold at FF from tile 15 into ``u_rmw.a_sum`` (+1.1 ps), which
the chip does not see through the views (*Timing checks across levels*).

Estimates
---------

These figures rest on estimates and will move when the models do:

- The SRAM views are typical only. Their arcs carry a derate of 10% instead of 5%, so each path into or out of an
  SRAM is an estimate, and the SRAMs need 50 ps of hold on all inputs at all corners.
- SRAM power is that of the typical Liberty views plus the specification's figures, so the power and the IR drop of
  the top are estimates.
- The tiles count in the power of the top with the 16.62 mW of their sign-off run, and glitch power is left out
  at both levels.
- The SRAMs have no layout. Sign-off's LVS traces the metal of the top to the pins of its cells and takes the SRAMs
  and the tiles as their LEF pins, because the kit has no LVS deck. DRC ran on 476 of the 2,376 windows of the die
  in runs D and U.
- The SS and FF parasitics are one extraction, because the kit has one set of rules.
- Flat timing across both levels was run on run U (*Timing checks across levels*).

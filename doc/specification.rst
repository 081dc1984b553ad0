Scup-WGE specification
======================

Scup-WGE is the FP8 weight-gradient GEMM engine of the training accelerator. It computes a partial weight gradient
dW = dY\ :sup:`T` X, where dY holds output gradients in E5M2 and X holds im2col-lowered activations in E4M3, and
reduces it in FP32 over batch and pixels. The engine is built on ASAP7 for a core clock of 1.125 GHz (888.9 ps) at
the slow corner. It consists of sixteen instances of one hardened tile (``wge_tile``) in a row, and a top level
(``wge_top``) that holds the memories, the sequencer, the read-modify-write adders and the interfaces.

This document is the specification. The ports and registers are listed in *Interface*, the arithmetic in
*Numerics*, the tile pipeline in *Datapath*, the memory schedule in *Bank schedule*, the floorplans in *Floorplan of wge_tile* and
*Floorplan of wge_top*, and the constraints in *Constraints of wge_tile* and *Constraints of wge_top*.

Operation
---------

A job reduces ``NUM_BLOCKS`` blocks into a partial kernel of 16 output channels by 128 im2col columns. A block is
128 reduction entries (pixels of the batch). Each tile holds 8 of the 128 entries.

.. list-table:: Array shape
   :header-rows: 1

   * - Figure
     - Value
   * - Tiles
     - 16, each holding 8 reduction entries
   * - Columns per tile (``COLUMNS``)
     - 4, so 16 output channels in four column groups
   * - Im2col columns per block
     - 128
   * - MACs per cycle
     - 128 x ``COLUMNS`` = 512
   * - Cycles per block
     - 512 (4 groups of 128 columns)
   * - Activation beats per block
     - 512 of 256 bits
   * - Gradient beats per block
     - 256 of 64 bits
   * - Result beats per job
     - 512 of 128 bits

Software writes ``NUM_BLOCKS`` and then sets ``CTRL.START``. The job takes ``NUM_BLOCKS`` blocks from the activation
and gradient streams, in order, and sends the 512 result beats of the partial kernel on the result stream. It ends
when the last result beat (``m_res_last``) is accepted, which sets ``STATUS.DONE``.

A block is processed as four passes of 128 cycles, one for each column group g. In each cycle every tile receives one
activation slice (the 8 values of its entries for one im2col column k), multiplies it against its stationary block of
8 entries by 4 channels, and adds one FP32 dot product per channel to the partial sum that arrives from the west. The
partial sum that leaves tile 15 is the sum over all 128 entries for one (channel, column) pair. The first block of a
job writes this sum into the partial banks, every later block adds it to the stored sum, and the last block sends
the total on the result stream instead of writing it back. A one-block job sends the chain result directly.

Stream formats
--------------

Every stream follows the valid/ready rules of AXI4-Stream: a beat moves on a rising ``clk`` edge with valid and ready
both high, and a source never waits for ready before it raises valid.

.. list-table:: Beat layouts
   :header-rows: 1

   * - Stream
     - Beat
     - Content
   * - ``s_act_data`` (256 bits)
     - beat n of a block, tile t = n / 32, quad q = n mod 32
     - bits [64 j + 8 e +: 8] hold X[8 t + e][4 q + j] in E4M3, for slice j = 0..3 and entry e = 0..7
   * - ``s_grad_data`` (64 bits)
     - beat m of a block, group g = m / 64, tile t = (m / 4) mod 16, pair r = m mod 4
     - bits [8 (4 h + j) +: 8] hold dY[8 t + 2 r + h][4 g + j] in E5M2, for h = 0..1 and channel j = 0..3
   * - ``m_res_data`` (128 bits)
     - beat 128 g + k of the job's result
     - bits [32 j +: 32] hold dW[4 g + j][k] in FP32; ``m_res_last`` is high on beat 511

An activation word therefore holds four consecutive slices of one tile, and it is exactly one word of an activation
bank. ``s_act_ready`` and ``s_grad_ready`` are low while no job runs, and after the last beat of the running job has
been taken.

Result
------

The arithmetic is given in full in *Numerics*. In short, for block b, channel c and column k, tile t computes the
column dot product col\ :sub:`t` over its entries 8 t to 8 t + 7 with exact products, alignment to the largest
product exponent, truncation below 2\ :sup:`E-26` and one rounding to FP32. The chain then forms

chain\ :sub:`b`\ [c][k] = ((+0 ⊕ col\ :sub:`0`) ⊕ col\ :sub:`1`) ... ⊕ col\ :sub:`15`

where ⊕ is the FP32 add with round to nearest even and flush of subnormal results. Over the blocks of a job the
partial banks hold acc\ :sub:`0` = chain\ :sub:`0` and acc\ :sub:`b` = acc\ :sub:`b-1` ⊕ chain\ :sub:`b`. The result
of a job of N blocks is acc\ :sub:`N-1`. The reference model ``model/wge_model.py`` computes the same values bit for
bit, and the testbench compares every result beat with it.

Non-finite results
------------------

``STATUS.NONFINITE`` tells software whether a job produced an infinity or a NaN, so that training with dynamic loss
scaling can skip the weight update and lower the scale without reading the results back. The flag is set by every
result beat that the egress hands over (``m_res_valid`` and ``m_res_ready`` high at a ``clk`` edge) in which any of
the four FP32 words has an exponent field of all ones. A beat that is presented but not taken sets nothing until it
is taken. Lanes that carry no channel hold zero and never set the flag.

The flag is sticky. A job start clears it, as it clears ``DONE``, and so does a write of 1 to ``STATUS[2]``. The set
travels from the egress at the east end to the register file at the west end beside the end of the job, through the
same registers, so the beat taken at edge E sets ``NONFINITE`` at edge E + 5, the edge at which the last beat sets
``DONE``. When software reads ``DONE`` as 1, ``NONFINITE`` therefore covers every beat of that job, the last one
included.

.. list-table:: NONFINITE at one edge
   :header-rows: 1

   * - Events at the edge
     - NONFINITE after it
   * - a set and a write of 1 to ``STATUS[2]``
     - 1
   * - a job start and a set
     - 0
   * - a job start alone, or a write of 1 alone
     - 0
   * - a set alone
     - 1
   * - ``rst_n`` low
     - 0

A start clears the flag whatever arrives at the same edge, because a set there can only belong to the previous job.
The case does not arise in operation: a start is refused while ``BUSY`` is high, and the last set of a job arrives
no later than its ``DONE``. ``s_axi_aresetn`` alone leaves the flag unchanged, and reading ``STATUS`` changes
nothing.

``CONFIG[19:16]`` is ``REVISION``. It reads 0 in release 1.0, which has no ``NONFINITE`` bit (``STATUS[2]`` reads 0
there), and 1 from release 1.1 on. Software trusts ``NONFINITE`` only where ``REVISION`` is 1 or more. Both fields
are added to the released layout by a functional ECO (ECO 1). The same ECO closes the AXI ready signals at the first
``s_axi_aclk`` edge that samples ``rst_n`` low (section Resets). Release 1.0 closes them one ``s_axi_aclk`` edge later
when that edge is also the first ``clk`` edge of the reset, and then takes a request in the reset and answers it
SLVERR. Every other register, port and timing of release 1.0 is unchanged.

Tile
----

The tile is one hardened partition, instantiated sixteen times without parameter override, all in orientation R0.
It holds no tile number, since the top drives every per-tile strobe. Its pins are listed in *Interface*.

The tile registers ``rst_n``, ``adv``, ``act_load``, ``act_first``, ``act_valid``, ``grad_we``, ``grad_addr`` and
``grad_data`` at its input, so its internal timeline runs one cycle behind its pins, alike in every instance. A strobe
takes effect only in a cycle in which ``adv`` is also high at the pins.

``act_load`` presented in cycle C makes the tile capture ``act_word`` at the end of cycle C + 1, which is the cycle in
which the data of an SRAM read issued in cycle C is valid. The word carries four slices. Slice j is presented to the
column pipeline in the (j + 1)-th advancing cycle after the capture, and the next word can be captured at the end of
the fourth. ``act_valid`` low marks all four slices of a word as bubbles, and bubbles also enter when no word has been
captured after the fourth slice. The top ties ``act_valid`` high and sends no ``act_load`` in the slots of a group
that is not admitted, so the low path of ``act_valid`` is not used at the top and is not tested by the benches
(*Verification*, section Limits of the bench). ``act_first`` with ``act_load`` copies the shadow gradient block into
the active registers at the same capture, so the first slice of the word already uses the new block. ``grad_we``
writes ``grad_data`` into shadow entries 2 ``grad_addr`` and 2 ``grad_addr`` + 1.

Each column is a pipeline of ``COLUMN_LATENCY`` stages (unpack and multiply, exponent maximum, align and truncate,
carry-save tree and carry-propagate add, normalise, round), followed by the chain adder. The west input
``psum_in`` enters the first chain-adder stage without a register and ``psum_out`` is registered, so the hop between
neighbours is one full pipeline stage. ``CHAIN_LATENCY``, the advancing cycles from the west port to the east port,
is 3 in every instance, and the top presents tile t + 1's words exactly ``CHAIN_LATENCY`` advancing cycles after tile
t's. ``psum_out_valid`` is ``psum_in_valid`` and the tile's own slice valid at the chain adder. The top ties
``psum_in`` of tile 0 to zero and its ``psum_in_valid`` to 1. An assertion in the tile checks that a valid slice
never meets ``psum_in_valid`` low. The stages and their registers are listed in *Datapath*.

``CHAIN_LATENCY`` is at most 3 for two reasons. At 4 the two tiles of a pair would read their bank in the same
cycle, and at 4 or more the shadow loader, which writes four words into each tile, would overtake the stagger of
three cycles per tile.

When ``adv`` is low the whole tile holds, one cycle later, in the same cycle as every other tile. Every pipeline
register sits behind a clock gate whose enable is the registered ``adv`` or the tile's local reset, so a reset also
empties a stalled pipeline.

Top level
---------

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Content
   * - ``wge_axil``
     - AXI4-Lite slave on ``s_axi_aclk``
   * - ``wge_regs``
     - register file and job control on ``clk``
   * - ``wge_seq``
     - sequencer, block and group counters, admission of groups and blocks
   * - ``wge_pair_ctl`` (8)
     - bank read slots, set select and the strobes of one tile pair
   * - ``wge_act_ingress``, ``wge_grad_ingress``
     - stream to bank writes, with the per-bank free flags and the activation FIFO
   * - ``wge_act_bank`` (16)
     - wrapper of a 64 x 256 single-port SRAM (``fakeram7_64x256``)
   * - ``wge_grad_bank`` (2)
     - wrapper of a 256 x 64 single-port SRAM (``fakeram_256x64``)
   * - ``wge_psum_bank`` (8)
     - wrapper of a 128 x 64 register file with one read and one write port (``fakeregfile_128x64``)
   * - ``wge_rmw``
     - four FP32 adders, first-block and last-block control
   * - ``wge_egress``
     - result FIFO, the 128-bit result stream and the generation of ``adv``, beside the FIFO that it protects
   * - ``wge_icg``
     - clock gate wrapper, with ``scan_en`` as test enable

Sixteen activation banks form two sets of eight that alternate by block. Bank p of a set serves tiles 2 p and
2 p + 1. Two gradient banks alternate by block in the same way. Eight partial banks hold 16 channels by 128 columns
of FP32; group g uses banks 2 g and 2 g + 1 at address k, two channels per bank. The read and write slots of every
bank, the free flags, the gradient shadow load and the cycle budget of the block handover are given in *Bank
schedule*. The block handover is budgeted to lose no cycle, because a single lost cycle per block would cost 0.25
MACs per column per cycle. The bank accesses follow the overlapped loading and processing of *Novel Access Patterns
Based on Overlapping Loading and Processing Times to Reduce Latency and Increase Throughput in Memory-based FFTs*
(Kaya and Garrido): the next block loads into one set while the current block is processed from the other, and the
first block of a job writes its partials without reading them.

Advance and stalls
------------------

Every unit that is timed against the slice stream (tiles, pair controllers, gradient bus, read-modify-write) advances
with ``adv``. It reaches all of them through the same number of register ranks, so they hold in the same cycle. An
SRAM read is issued only when the cycle that consumes its data advances, and read data is captured in the cycle
after the read; no SRAM output is relied upon to hold. ``adv`` falls only when the result FIFO could overflow within
the loop delay, which happens only in the last block of a job with ``m_res_ready`` low. A block whose data has not
arrived enters as bubbles (its group slots send no ``act_load``), not as a stall. The ingress paths and the output
side of the result FIFO run free.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 888.9 ps
     - 4000 ps
   * - ``s_axi_aclk``
     - port ``s_axi_aclk``, ``clk`` divided by two outside the block
     - 1777.8 ps
     - 4000 ps

Both clocks are created on their ports and timed together. ``s_axi_aclk`` rises on every other rising edge of
``clk``, in phase, so there is no asynchronous clock and no synchroniser. The chip delivers the two port edges in
phase within the skew stated in *Integration*, and the constraints model that skew as clock latency. The
``s_axi_aclk`` tree is built to the same insertion delay as the ``clk`` registers that it exchanges data with, at both
corners.

AXI requests reach ``clk`` as toggles. The AXI side holds the request fields stable and inverts a request toggle. The
``clk`` side detects the edge of the toggle, performs the access once and inverts a response toggle, which the AXI
side detects by edge in the same way. Each transfer is therefore taken exactly once whatever the phase of the two
clocks, and the paths between them are ordinary single-cycle paths of 888.9 ps. While either reset is active, each
toggle receiver copies its incoming toggle without acting on it, so a reset of one side alone never creates an edge.

Resets
------

Both resets are active low and synchronous: ``rst_n`` to ``clk`` and ``s_axi_aresetn`` to ``s_axi_aclk``. Datapath
registers have no reset. Control registers take ``rst_n`` from a short register tree, the tiles included, so the
stream ready signals stay low until the last rank has left reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The job is aborted and every pipeline is emptied, also while ``adv`` is low. ``s_act_ready``,
       ``s_grad_ready`` and ``m_res_valid`` are low. The registers return to their reset values. The AXI ready
       signals are low at every ``s_axi_aclk`` edge after the first one that samples ``rst_n`` low, until the reset
       tree has left reset. An AXI transaction that was already accepted, or that is taken at that first edge,
       completes with SLVERR and is not performed.
   * - ``s_axi_aresetn`` alone
     - The AXI channel state is cleared and a transaction in progress is dropped without a response, as AXI requires
       of a reset. The AXI ready signals are low during the reset. The job runs on, and no register changes.

The shortest ``rst_n`` pulse that resets everything is 4 ``clk`` cycles. It covers the register tree, one full
``s_axi_aclk`` period in which the AXI side sees the core in reset, and the clock gates of the stalled pipelines.
The shortest ``s_axi_aresetn`` pulse is one ``s_axi_aclk`` cycle.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes ``scan_en`` as its test enable. Each tile has four
chains, from ``scan_in`` on its west edge to ``scan_out`` on its east edge. At the top, chain c (0 to 3) runs from
``scan_in[c]`` through tiles 0 to 15 in order to ``scan_out[c]``, so neighbours join with straight wires. The top's
own ``clk`` registers form chains 4 to 7 and its ``s_axi_aclk`` registers chain 8. No chain mixes clocks, so no
lockup latch is needed. ``scan_en`` reaches every tile and clock gate from its port through buffers only, and no
signal that the scan mode depends on passes through a flip-flop. The modes are ``func`` and ``shift`` (scan shift at
250 MHz with ``scan_en`` held at 1).

Sizes and margins
-----------------

.. list-table:: Stage budget at SS
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 888.9
   * - Setup uncertainty
     - 27
   * - Clock-to-output, LVT scan flip-flop (SDFHx1)
     - 84
   * - Setup of the capturing flip-flop
     - 25
   * - OCV on the clock paths, about
     - 10
   * - 5% derate on the data path, about
     - 35
   * - Left for logic and wire
     - about 700

Flip-flops and clock buffers are LVT, because an RVT flip-flop leaves only about 667 ps for logic. Pipeline stages are
cut to about 700 ps of logic and wire, and are held within 130 ps of one another after routing.

The tile outline is derived from the measured cell area A of the first synthesis: width sqrt(A / 0.58 / 3.5) and
height 3.5 times that, for 58% utilization at an aspect ratio of 1:3.5. The measured figures are in *Floorplan of wge_tile*.

The neighbour hop is one stage split between two tiles: the output budget of ``psum_out`` plus the input budget of
``psum_in`` equals the period plus about 40 ps for the channel between the tiles. The tile's port budgets are derived
in *Constraints of wge_tile*.

Power
-----

The static IR-drop limit of 3% per rail is shared out as 1% for the tile, measured from its M6 supply pins, and 2% for
the top, measured from the bumps to the tile pins and the top's cells. The macros are taken at 3 mW for each
64 x 256 bank and 1.5 mW for each of the others.

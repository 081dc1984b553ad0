Bank schedule
=============

The top level streams one block every 512 cycles through sixteen tiles that hold their gradients stationary. Each
activation bank is written once and read four times per block, each gradient bank is written once and read once,
and each partial bank is read and written once per block and group. This document gives the slots of every bank, the
register ranks along the strip, the handover from one block to the next, the advance and the resets, in ``clk``
cycles as the RTL implements them. ``CHAIN_LATENCY`` is 3 throughout.

Register ranks along the strip
------------------------------

The strip is cut into four regions of two tile pairs each (region r holds pairs 2 r and 2 r + 1, tiles 4 r to
4 r + 3). The sequencer, the register file and both ingress units sit at the west end, the partial banks, the
read-modify-write and the result FIFO at the east end. Every long bus carries one register rank per region, except
the gradient bus, which has one rank per pair.

.. list-table:: Buses along the strip
   :header-rows: 1

   * - Bus
     - Direction
     - Ranks
     - Clocking
   * - group token (valid, set, last group)
     - west to east
     - one per region, then the delay counter of each pair controller
     - held with ``adv``
   * - activation write bus (valid, set, bank, address, 256-bit word)
     - west to east
     - one per region, the first being the ingress output register
     - free running
   * - bank release (one bit per bank and set)
     - east to west
     - one per region
     - free running
   * - gradient bus (valid, tile, address, 64-bit word)
     - west to east
     - one per pair
     - held with ``adv``
   * - job start and block count
     - west to east
     - one per region
     - free running
   * - job end (last result beat taken)
     - east to west
     - one per region
     - free running
   * - ``adv``
     - east to west
     - see *Advance*
     - free running

Activation banks
----------------

The sixteen activation banks form two sets of eight. Block b is written into set b mod 2, counted from the start of
the job, and bank p of a set serves tiles 2 p and 2 p + 1. Beat n of a block is one bank word.

.. list-table:: Activation beat to bank word
   :header-rows: 1

   * - Field
     - Value
   * - tile t
     - n / 32
   * - quad q
     - n mod 32
   * - bank p
     - n / 64 = t / 2
   * - address
     - n mod 64 = 32 (t mod 2) + q

Let T0 be the cycle in which tile 0 reads word 0 of group 0 of a block. Tile t reads word q of group g in cycle
T0 + 128 g + 4 q + 3 t. The read is issued by the pair controller together with ``act_load``, and the tile captures
the word at the end of the next cycle. The two tiles of pair p read their bank in cycles congruent to 6 p and
6 p + 3 modulo 4, so the slots 0 and 3 of every four cycles (in the pair's own count) carry the two reads and slots
1 and 2 carry none. The read multiplexer between the two banks of a pair is selected by a register that records which
bank was read in the previous cycle, and it gives zero otherwise.

.. list-table:: Activation bank slots of pair p in block b
   :header-rows: 1

   * - Access
     - Cycles
   * - read by tile 2 p, address q
     - T0 + 128 g + 4 q + 6 p
   * - read by tile 2 p + 1, address 32 + q
     - T0 + 128 g + 4 q + 6 p + 3
   * - last read of block b (tile 2 p + 1, g = 3, q = 31)
     - T0 + 6 p + 511
   * - writes of block b + 2
     - after the bank's free flag is set, one word a cycle in beat order

The ingress keeps a free flag for each bank of each set. The flag is cleared when the ingress sends beat 63 of a
block to the bank, and set by a release pulse that the pair controller sends in the cycle of tile 2 p + 1's last read
of the block (a read issued with ``adv``, so the pulse lasts one cycle). The pulse reaches the ingress through the
release ranks p / 2 + 1 cycles later and counts in the cycle in which it arrives. The word at the head of the
activation FIFO is sent only when the flag of its bank is set. A write therefore always follows the last read of the
old block in real time, whatever ``adv`` does, and a bank never sees a read and a write in one cycle. The bank
wrapper asserts this. At the start of a job every flag is set.

Block handover
--------------

The sequencer decides the start of block b in cycle D, at the earliest 128 advancing cycles after the decision for
the previous group, once the gradient shadow of group 0 is loaded and the ingress has accepted all 512 beats of block b
(the count of accepted beats, not of landed ones). The shadow loader takes a gradient bank only once all 256 beats of
its block have been written, so a block also waits for all its gradient beats. The activation port accepts beats
whenever its FIFO has room and the job has beats left, so block b + 1 streams in while block b is decided and
computed. The table gives the steady state with both streams always valid and the result stream always ready.

.. list-table:: Handover of block b to block b + 1
   :header-rows: 1

   * - Cycle
     - Event
   * - D - 1
     - Last beat of block b accepted. The count of accepted blocks includes block b from cycle D.
   * - D
     - Start decision of block b (token of group 0). First beat of block b + 1 accepted.
   * - D + 1
     - Token at the sequencer output. The shadow loader starts on group 1.
   * - D + 2
     - Token in the control rank of region 0. Tile 1 issues its last read of block b - 1 from bank 0 of set
       (b + 1) mod 2, and pair 0 sends the release pulse.
   * - D + 3
     - T0, tile 0 reads word 0 of block b. The release reaches the ingress, and beat 0 of block b + 1 leaves the
       FIFO in the same cycle. The FIFO holds 3 beats from here on.
   * - D + 4
     - Beat 0 of block b + 1 written into bank 0
   * - D + 3 + 6 p + p / 2
     - Release of bank p at the ingress, at most D + 48
   * - D + 3 + 64 p
     - First beat of bank p leaves the FIFO
   * - D + 48
     - Tile 15 reads word 0 of block b
   * - D + 511
     - Last beat of block b + 1 accepted
   * - D + 512
     - Start decision of block b + 1

Each block thus costs exactly 512 cycles. The port accepts one beat in every cycle, and the only wait in the loop is
the three cycles from the acceptance of beat 0 of block b + 1 (cycle D) to the release of bank 0 at the ingress
(cycle D + 3). The FIFO absorbs them: it holds 3 beats in steady state and has 6 entries, and its ready signal is
registered, so the port would lose a cycle only if that wait reached 6 cycles. Every word lands long before it is
read: beat 511 of block b + 1 is written into bank 7 at D + 518 and first read by tile 15 at D + 560. A lost cycle
per block would cost 0.25 MACs per column per cycle.

With both streams always valid and the result stream ready, and with ``clk`` edges counted from the edge that
performs the START (the edge at which ``STATUS.BUSY`` rises), the first activation beat is taken at edge 3. Blocks
then follow each other every 512 cycles, and the beat with ``m_res_last`` of a job of N blocks is taken at edge
512 N + 579. ``STATUS.BUSY`` falls at edge 512 N + 584, five edges after that beat (one result register and four
job-end ranks), so ``CYCLES`` reads 512 N + 584 at the end of the job.

Gradient banks and shadow load
------------------------------

The two gradient banks alternate by block like the activation sets. Beat m of a block is written at address m, so
group g occupies addresses 64 g to 64 g + 63 and word w = 4 t + r of a group holds entries 2 r and 2 r + 1 of tile
t. A bank belongs to the stream from its release to the acceptance of its last beat, and to the shadow loader from
the write of that beat (its full flag) to the loader's last read of the block. Reads and writes of one bank therefore
never meet.

The shadow of group g + 1 is loaded while group g computes. Let S be the cycle in which the token of group g leaves
the sequencer (S = D + 1 for group 0). The loader starts when the token of group g has left and the bank of the group
to load is full, and reads one word a cycle.

.. list-table:: Shadow load of group g + 1 during group g
   :header-rows: 1

   * - Cycle
     - Event
   * - S
     - Token of group g leaves the sequencer. The loader starts if the bank is full.
   * - S + 1 + w
     - Bank read of word w = 4 t + r
   * - S + 2 + 3 t
     - ``act_first`` of group g at tile t (swap of the shadow into the active registers)
   * - S + 3 + w + t / 2
     - ``grad_we`` for word w at tile t, 2 + t / 2 cycles after its read
   * - S + 64
     - Last read (tile 15, r = 3). The group counts as loaded from S + 65.
   * - S + 73
     - Last ``grad_we`` at tile 15
   * - S + 128
     - Token of group g + 1, at the earliest
   * - S + 130 + 3 t
     - ``act_first`` of group g + 1 at tile t

Each tile's first shadow write comes 1 + t + t / 2 cycles after its own swap of group g, so the swap always takes
the complete old shadow, and its last write comes at least 102 cycles before the swap of group g + 1. The next group,
or the next block, is admitted only when all 64 words have been read, and the first group of a job takes the same
path once the first gradient bank is full. If the bank of block b + 1 fills only after group 3 of block b has
started, the load starts then, and block b + 1 enters late: its group slots pass without tokens, so the tiles
receive no ``act_load`` and bubbles enter the chain. The loader's read of word 63 of group 3 releases the bank for
block b + 2.

The sequencer runs on ``adv`` one rank earlier than the pair controllers and the gradient ranks. A bank read issued
in cycle C with the sequencer's ``adv`` high is captured by the first gradient rank at the end of cycle C + 1, in
which the pairs' ``adv`` has the same value.

Partial banks and read-modify-write
-----------------------------------

The eight partial banks hold 16 channels by 128 columns of FP32. Group g uses banks 2 g (channels 4 g and 4 g + 1)
and 2 g + 1 (channels 4 g + 2 and 4 g + 3) at address k. The read-modify-write counts the valid sums that leave tile
15 to know their group, column and block. Let C be the cycle in which sum (g, k) is taken from tile 15 (its
``psum_out_valid`` high and the pipeline advancing).

.. list-table:: Read-modify-write of sum (g, k)
   :header-rows: 1

   * - Cycle
     - Event
   * - C
     - Sum taken into stage a. Banks 2 g and 2 g + 1 are read at address k, issued on the pins' ``adv``.
   * - C + 1
     - Read data captured into stage b with the sum
   * - C + 2 to C + 4
     - FP32 adders (three stages)
   * - C + 5
     - Written back at address k, or pushed into the result FIFO in the last block
   * - C + 512
     - Next read of address k (block b + 1)

The first block of a job adds -0, which leaves every sum unchanged (also -0 and NaN), and reads no bank. The last
block pushes its totals into the result FIFO and writes nothing. A one-block job is both, so it sends the chain
result itself. A write and the next read of the same address are 507 cycles apart, so no bypass is needed. The first
sum of block b leaves tile 15 at D + 59.

Advance
-------

Every unit timed against the slice stream holds when ``adv`` is low: the tiles, the pair controllers, the token and
gradient ranks, the sequencer and the read-modify-write. ``adv`` is generated at the result FIFO in the east and
reaches every tile, every pair controller and the read-modify-write through exactly 6 register ranks: a spine of one
rank per region towards the west, padding ranks in each region so that every leaf is at depth 6, and a last rank
copied per pair. The sequencer takes its copy at depth 5, one rank ahead, as described above. The tiles and the
read-modify-write register ``adv`` once more before their pipelines use it.

The root is high when the FIFO and its output register hold at most one sum. A sum is pushed in cycle C only if the
pipeline enable of the read-modify-write, which is the root of cycle C - 6, was high, and at most 7 sums are pushed
in cycles C - 6 to C. The FIFO (7 entries and the output register) therefore holds at most 8 sums and never
overflows. The loop delay, from the count of the FIFO to the pushes that it governs, is 6 cycles. With the result
stream ready a sum passes straight into the output register, so at most one sum is held and ``adv`` stays high.
``adv`` falls only in the last block of a job with ``m_res_ready`` low, because no earlier block pushes sums. A block
whose data has not arrived is not a stall but enters as bubbles.

Resets
------

The first rank (the request rank) samples ``rst_n`` in the middle of the south edge and, as copies, at both ends of
the strip. The middle copy feeds a second rank, copied for the west end, the east end and each region. The second
rank resets every control register of the top level and drives the tiles' ``rst_n``, which each tile registers once
more. Datapath registers have no reset. The stream outputs ``s_act_ready``, ``s_grad_ready`` and ``m_res_valid``
are gated by the request rank at their own end, so they are low from the cycle after the first edge that samples
``rst_n`` low. Every clock gate of the top that holds with ``adv`` (gradient ranks, read-modify-write) is enabled by
``adv`` or by its local reset, so a reset empties a stalled pipeline.

The AXI side sees the core as held (``core_hold``) from the west copy of the request rank until three cycles after
the last copy has left reset, which covers the tiles' own input rank. While the core is held, an accepted
transaction is answered SLVERR without reaching the core, and the response toggles are copied. The ready signals
are closed by an ``s_axi_aclk`` register that samples both ``core_hold`` and the ``rst_n`` port, so they are low
from the first ``s_axi_aclk`` edge that samples ``rst_n`` low, even when that edge is also the request rank's first
edge of the reset, and they open at the first ``s_axi_aclk`` edge after ``core_hold`` falls.
The shortest ``rst_n`` pulse that resets everything is 4 cycles. Each rank passes the pulse on unchanged and every
clock gate opens on its local reset, so a single cycle already clears every control register, and 4 cycles hold the
request rank across two ``s_axi_aclk`` edges even without the three settle cycles.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The job is aborted. Every FIFO, counter, valid bit and free flag is cleared, the advance tree returns to high
       and the stream outputs are low. The registers return to their reset values. The clock-side toggle receivers
       copy the request toggles, the response toggles are cleared, and the AXI side answers an accepted transaction
       SLVERR. A transaction of which only AW or W had arrived is answered SLVERR when the other part arrives, and is
       not performed.
   * - ``s_axi_aresetn``
     - The AXI channel registers and request toggles are cleared at the first ``s_axi_aclk`` edge that samples the
       reset, and the ready and valid outputs are low. The clock side copies the request toggles for one
       ``s_axi_aclk`` cycle beyond the reset, so no request is invented. A request already passed to the clock side
       may still be performed, but its response is dropped. The job and the registers are not touched.

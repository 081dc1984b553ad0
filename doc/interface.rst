Interface
=========

This document gives what is seen at the ports and registers of ``wge_top`` and ``wge_tile``. Together with *Numerics*
it is complete enough to verify the engine from. Times are in ``clk`` cycles unless stated.

Top-level ports
---------------

.. list-table:: wge_top ports
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Clock
     - Function
   * - south
     - ``clk``
     - in
     - 1
     -
     - core clock, 888.9 ps
   * - south
     - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - west
     - ``s_act_valid``, ``s_act_ready``, ``s_act_data``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - activation stream (E4M3)
   * - west
     - ``s_grad_valid``, ``s_grad_ready``, ``s_grad_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - output-gradient stream (E5M2)
   * - east
     - ``m_res_valid``, ``m_res_ready``, ``m_res_data``, ``m_res_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - ``clk``
     - result stream (FP32)
   * - south
     - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, in phase
   * - south
     - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - AXI reset, active low, synchronous
   * - south
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``s_axi_aclk``
     - write address
   * - south
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``s_axi_aclk``
     - write data
   * - south
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``s_axi_aclk``
     - write response
   * - south
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``s_axi_aclk``
     - read address
   * - south
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``s_axi_aclk``
     - read data
   * - south
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - chain 8 on ``s_axi_aclk``, others on ``clk``
     - scan chains: 0 to 3 through the tiles, 4 to 7 the top's ``clk`` registers, 8 the ``s_axi_aclk`` registers

The north edge carries no signal. The stream layouts are given in *Specification*. The AXI4-Lite slave has no
protection or cache signals.

Register map
------------

Registers are 32 bits wide at byte offsets in a 4 KiB window. Address bits [1:0] are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57474531
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00011034
     - [3:0] ``COLUMNS`` (4), [7:4] ``CHAIN_LATENCY`` (3), [12:8] ``TILES`` (16), [19:16] ``REVISION`` (1; 0 in
       release 1.0, whose reset value is 0x00001034)
   * - 0x008
     - ``CTRL``
     - WO, reads 0
     - 0
     - [0] ``START``: writing 1 requests a job
   * - 0x00C
     - ``STATUS``
     - RO and W1C
     - 0
     - [0] ``BUSY`` (RO), [1] ``DONE`` (sticky, W1C), [2] ``NONFINITE`` (sticky, W1C; reads 0 in release 1.0)
   * - 0x010
     - ``NUM_BLOCKS``
     - RW
     - 0
     - [15:0] blocks in the next job, [31:16] read 0
   * - 0x014
     - ``CYCLES``
     - RO
     - 0
     - ``clk`` cycles with ``BUSY`` high in the last or current job, saturating
   * - 0x018
     - ``ERROR``
     - RO and W1C
     - 0
     - [0] ``START_BUSY``, [1] ``START_ZERO``; sticky

Writes honour ``s_axi_wstrb`` for each byte lane. A write to ``ID``, ``CONFIG`` or ``CYCLES`` has no effect and is
answered OKAY. Offsets 0x01C to 0xFFC are unmapped.

Job control
-----------

A write of 1 to ``CTRL.START`` while ``BUSY`` is low and ``NUM_BLOCKS`` is not zero starts a job. ``BUSY`` rises,
``DONE`` is cleared, ``CYCLES`` restarts from zero, and the job takes the value of ``NUM_BLOCKS`` at that moment. The
stream ready signals may rise from the next cycle on. The job ends when the beat with ``m_res_last`` is accepted.
``BUSY`` falls and ``DONE`` is set at the fifth ``clk`` edge after the edge that accepts that beat, because the end of
the job travels from the egress at the east end to the register file at the west end through registers. ``CYCLES``
counts the ``clk`` cycles in which ``BUSY`` is high.

A job start also clears ``NONFINITE``. Each accepted result beat with an FP32 word whose exponent field is all ones
(an infinity or a NaN) sets ``NONFINITE`` at the fifth ``clk`` edge after the edge that accepts it, through the same
registers as the end of the job, so the flag of the last beat is set at the edge that sets ``DONE``. The flag is
described in *Specification*, section Non-finite results.

Outcomes where requests meet
----------------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Write and read of one register arrive in the same ``s_axi_aclk`` cycle
     - The write is performed first. The read returns the written value.
   * - AW before W, W before AW, or both together
     - Each channel is accepted on its own. The write is performed when both have arrived, and one response is given.
   * - A second write or read while one of the same direction is outstanding
     - Not accepted (ready low) until the response of the first has been accepted. The slave holds one write and one
       read.
   * - ``START`` while ``BUSY``
     - Refused. ``ERROR.START_BUSY`` is set, the running job is unchanged, and the write is answered OKAY.
   * - ``START`` at the edge at which ``BUSY`` falls
     - Refused as while ``BUSY``, and ``ERROR.START_BUSY`` is set.
   * - ``START`` with ``NUM_BLOCKS`` zero
     - Refused. ``ERROR.START_ZERO`` is set and the write is answered OKAY.
   * - ``NUM_BLOCKS`` written while ``BUSY``
     - Stored. The running job keeps the value that it started with.
   * - Write of 1 to ``STATUS.DONE`` at the edge at which ``DONE`` is set
     - ``DONE`` stays set.
   * - Write of 1 to ``STATUS.NONFINITE`` at the edge at which ``NONFINITE`` is set
     - ``NONFINITE`` stays set.
   * - Write of 1 to both ``STATUS.DONE`` and ``STATUS.NONFINITE``
     - Both are cleared, each unless it is set at the same edge.
   * - Job start at the edge at which ``NONFINITE`` is set
     - ``NONFINITE`` is cleared, because the set belongs to the previous job. A start is refused while ``BUSY`` is
       high and the last set of a job arrives no later than its ``DONE``, so the case does not arise in operation.
   * - Non-finite result beat presented while ``m_res_ready`` is low
     - ``NONFINITE`` is not set until the beat is accepted.
   * - Unmapped offset
     - SLVERR. A read returns 0 and a write has no effect.
   * - Stream beats while no job runs
     - Not accepted, because ``s_act_ready`` and ``s_grad_ready`` are low. Beats beyond the job's own count are not
       accepted either.
   * - ``rst_n`` low in mid-transfer
     - The job is aborted and ``NONFINITE`` is cleared. ``s_act_ready``, ``s_grad_ready`` and ``m_res_valid`` are
       low from the first cycle of the reset until a new job starts. An AXI transaction that was already accepted
       completes with SLVERR. A write of which only AW or W had been accepted is answered SLVERR when the other part
       arrives, and is not performed. The AXI ready signals are low at every ``s_axi_aclk`` edge after the first one
       that samples ``rst_n`` low, until the core's reset tree has left reset. A request taken at that first edge is
       answered SLVERR and is not performed.
   * - ``s_axi_aresetn`` low in mid-transfer
     - The AXI transaction in progress is dropped without a response. The job and the registers, ``NONFINITE``
       included, are unchanged, and the streams run on.
   * - A reset of one side alone after any number of completed requests
     - No request is repeated and no response is invented.
   * - First access after ``s_axi_aresetn`` rises
     - Accepted in the first ``s_axi_aclk`` cycle in which the ready signals are high, which is the first cycle after
       the reset ends.
   * - First access after ``rst_n`` rises
     - Held off by low ready signals until the core's reset tree has left reset, then accepted and performed.

Tile ports
----------

.. list-table:: wge_tile ports
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Function
   * - west
     - ``psum_in``
     - in
     - 128
     - partial sums from the west neighbour, lane j in bits [32 j +: 32]
   * - west
     - ``psum_in_valid``
     - in
     - 1
     - partial sums valid
   * - west
     - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - east
     - ``psum_out``, ``psum_out_valid``
     - out, registered
     - 128, 1
     - partial sums to the east neighbour, bit i at the height of ``psum_in`` bit i
   * - east
     - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - south
     - ``clk``
     - in
     - 1
     - core clock
   * - south
     - ``rst_n``, ``adv``
     - in
     - 1, 1
     - local reset and stream advance, from top registers
   * - south
     - ``scan_en``
     - in
     - 1
     - scan enable, from the port through buffers only
   * - south
     - ``act_word``, ``act_load``, ``act_first``, ``act_valid``
     - in
     - 256, 1, 1, 1
     - activation word and its strobes
   * - south
     - ``grad_data``, ``grad_addr``, ``grad_we``
     - in
     - 64, 2, 1
     - shadow gradient write

The cycle rules of these pins are given in *Specification*, section Tile.

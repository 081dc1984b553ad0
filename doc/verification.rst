Verification
============

The top level is verified by one self-checking testbench, ``tb/wge_tb.sv`` (module ``wge_tb``). It instantiates
``wge_top`` once as ``dut`` without parameter overrides and works only at its ports. Expected results come from the
case files in ``tests/cases/``, which ``model/gen_cases.py`` writes with the reference model, so every result beat is
compared bit for bit with the model. The testbench reads those files with ``$readmemh`` and writes no file.

The bench is run by the sign-off command, which builds it with Verilator (``--binary --timing``) and runs it from the
project root once for each run below::

    signoff run signoff/wge_top.toml --only design,bench

Each run is selected by ``+test=NAME``. The random flows take ``+seed=N`` (1 when it is not given). A run ends
with ``BENCH PASS`` or ``BENCH FAIL``. A failed check prints ``BENCH FAIL`` with the ``clk`` cycle and the details at
once, and a run stops after ten failures. Open misses are listed in ``tb/pending``.

Clocks and reset
----------------

``clk`` has the period given by ``+period_ns`` (888.9 ps by default), rounded to whole picoseconds.
``s_axi_aclk`` is toggled by the same process at every rising ``clk`` edge, so it rises on every other rising
``clk`` edge, in phase and in the same simulation step. Every run starts with ``rst_n`` and ``s_axi_aresetn`` low for
8 ``clk`` cycles. Both are released before a rising ``s_axi_aclk`` edge, and checking starts 4 cycles later.
``scan_en`` and ``scan_in`` are held at 0.

Each run has a watchdog of 4,000 to 9,000 ``clk`` cycles that prints ``BENCH FAIL`` and ends the run. Every wait on
the design (a job, a number of beats, an AXI response) has its own limit as well.

Stimulus
--------

The stream sources and the result sink are clocked processes that sample the ports at the rising ``clk`` edge, as a
flip-flop would. The test sequence and the AXI master act at falling ``clk`` edges.

.. list-table:: Sources and sink
   :header-rows: 1

   * - Port group
     - Behaviour
   * - ``s_act_``, ``s_grad_``
     - The beats of the loaded case in order. A beat, once valid, is held until it is taken. Flows: always valid (the
       next beat is presented as soon as the last is taken), random (valid in a given percentage of cycles), or one
       beat every N cycles. While valid is low the data bus carries random values. The sources present the first beat
       of a job before ``START`` is written, so that the ready signals are seen low while no job runs.
   * - ``m_res_``
     - ``m_res_ready`` always high, high in a given percentage of cycles, or held low by the sequence.
   * - ``s_axi_``
     - One write and one read outstanding at most. The write address and data channels are driven together, or one
       of them three ``s_axi_aclk`` cycles after the other has been taken. ``s_axi_bready`` and ``s_axi_rready`` are
       high except where a run holds them low. Every request is presented at a falling ``clk`` edge, so the next
       rising ``s_axi_aclk`` edge can take it, and a new request can follow a response in the next cycle.

Checks
------

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Rule
     - Check
   * - Result data
     - Every accepted result beat equals the next line of ``NAME.res.hex``. A mismatch prints the beat, the lane, the
       channel and column, and the expected and received words.
   * - ``m_res_last``
     - High on beat 511 and on no other beat.
   * - AXI4-Stream on the result stream
     - After a cycle with ``m_res_valid`` high and ``m_res_ready`` low, ``m_res_valid`` stays high and
       ``m_res_data`` and ``m_res_last`` keep their values (not checked across a core reset).
   * - Stream ready signals
     - ``s_act_ready`` and ``s_grad_ready`` are low whenever no job is open, and after the job's last beat of that
       stream has been taken. A job is open from the edge that takes the ``START`` write until the end of the job.
   * - Result valid
     - ``m_res_valid`` is low whenever no result beat is due.
   * - Beat counts
     - When a job ends, exactly ``NUM_BLOCKS`` x 512 activation and ``NUM_BLOCKS`` x 256 gradient beats were taken.
   * - Job end
     - A ``STATUS`` read issued after ``m_res_last`` was accepted returns ``DONE`` set and ``BUSY`` clear.
   * - ``CYCLES``
     - After a job, ``CYCLES`` lies between the cycles from the first activation beat to ``m_res_last`` (less one)
       and the cycles from the ``START`` write to ``m_res_last`` (plus one).
   * - AXI responses
     - ``s_axi_bvalid`` and ``s_axi_rvalid``, once high, stay high with the same response and data until taken. No
       response appears without an outstanding request.
   * - Core reset
     - From the second rising ``clk`` edge with ``rst_n`` low, ``s_act_ready``, ``s_grad_ready`` and ``m_res_valid``
       are low, and they stay low until a new job starts. The AXI ready signals are low at every rising
       ``s_axi_aclk`` edge after the first one that samples ``rst_n`` low, through the second ``clk`` edge that
       samples ``rst_n`` high again, in every pulse (with the bench patch of ECO 1; the released bench checks them
       from the sixth edge with ``rst_n`` low).
   * - AXI reset
     - From the second rising ``s_axi_aclk`` edge with ``s_axi_aresetn`` low, the AXI ready and response valid
       signals are low.

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 10 38 20

   * - Run
     - Case
     - Drives and checks
     - Covers
   * - ``+test=workload``
     - ``workload_a``, ``workload_b``
     - Job A (1 block) and job B (3 blocks) with both inputs always valid and ``m_res_ready`` always high. Prints
       the throughput figures (see below).
     - R1, throughput goal
   * - ``+test=one_block``
     - ``one_block``
     - Register reset values, then one job.
     - one-block job, R3
   * - ``+test=backpressure``
     - ``mixed``
     - ``m_res_ready`` high in 60% of cycles, held low for 300 cycles after result beat 150, high in 15% of
       cycles from beat 300 to 340. Result order, values and stability under the stall.
     - result stream rules, R2 data
   * - ``+test=bursty``
     - ``mixed``
     - Activation valid in 70% and gradient valid in 40% of cycles at random, ``m_res_ready`` in 80%.
     - block handover with late data
   * - ``+test=slow_gradient``
     - ``mixed``
     - One gradient beat every 4 cycles over two blocks, activations always valid, so every gradient bank fills long
       after its activations, the second one after group 3 of the first block has started.
     - R7
   * - ``+test=specials``
     - ``specials``
     - Two blocks of NaN, infinities of both signs, infinity times zero, subnormal inputs of both formats, zeros and
       cancellation.
     - special values
   * - ``+test=core_reset``
     - ``one_block``
     - A 4-cycle ``rst_n`` pulse after 200 activation beats, taken at the edge after a write was accepted: the write
       is answered SLVERR, a read issued in the cycle in which ``rst_n`` rises completes and returns the reset value,
       all registers read their reset values, and a new job is exact. A 37-cycle pulse after 100 result beats, taken
       after a read was accepted: the read is answered SLVERR, a write and read issued in the cycle in which
       ``rst_n`` rises complete. A core reset after 3 writes and 1 read and after 2 writes and 2 reads, the last
       write a ``START``, and after a ``NUM_BLOCKS`` write: no request is repeated (``STATUS``, ``ERROR`` and
       ``NUM_BLOCKS`` at reset values, stream ready low for 100 cycles with beats presented). A 4-cycle pulse one
       cycle after ``m_res_last`` and one right after a ``START``: ``STATUS`` reads 0, the engine stays idle, and
       the next job is exact. With the bench patch of ECO 1, four more pulses against the phase of ``s_axi_aclk``
       (section Core reset against s_axi_aclk (ECO 1)).
     - core reset alone, S1
   * - ``+test=reset_stall``
     - ``mixed``, ``one_block``
     - In the last block, ``m_res_ready`` is held low after result beat 40 for 500 cycles, so the engine stalls,
       then a 4-cycle ``rst_n`` pulse. For 600 cycles after it, with beats presented and ``m_res_ready`` high, no
       result appears and no beat is taken. Registers read their reset values and a new job is exact.
     - R5
   * - ``+test=axi_reset``
     - ``one_block``
     - A 3-cycle ``s_axi_aresetn`` pulse after 150 activation beats, taken at the edge after a read was accepted: the
       read gets no response, a read and a write issued in the cycle in which ``s_axi_aresetn`` rises are taken by
       the second ``s_axi_aclk`` edge, ``BUSY`` is still set, ``ERROR`` is clear and the job ends exact. An AXI reset
       after a finished job (3 writes since the last reset, the last a ``START``) starts no job. AXI resets after 3
       writes and 1 read and after 2 writes and 2 reads, with a job waiting for data: ``START`` is not repeated
       (``ERROR.START_BUSY`` clear) and ``NUM_BLOCKS`` keeps its value.
     - AXI reset alone, S1
   * - ``+test=registers``
     - ``one_block``, ``mixed``
     - Reset values, address bits [1:0] ignored, ``NUM_BLOCKS`` with every strobe pattern, writes to ``ID``,
       ``CONFIG``, ``CYCLES``, ``STATUS.BUSY`` and ``CTRL`` without ``START`` ignored and answered OKAY, five
       unmapped offsets answered SLVERR with read data 0 and no effect, AW before W, W before AW and both together,
       a read and a write of ``NUM_BLOCKS`` in one cycle (also with the AW that completes an earlier W), back-to-back
       writes and reads, responses held by ``s_axi_bready`` and ``s_axi_rready`` low with a second request waiting,
       ``START`` with ``NUM_BLOCKS`` 0, ``STATUS`` and ``ERROR`` read at once after ``START``, ``START`` and a
       ``NUM_BLOCKS`` write while ``BUSY`` (the running job keeps 1 block, the next job runs the 2 blocks of
       ``mixed``), ``CYCLES`` advancing during a job, ``DONE`` sticky, kept by a refused ``START``, cleared by an
       accepted one and by W1C, ``ERROR`` W1C per bit and per strobe.
     - register map, R6

Non-finite results (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 adds the sticky flag ``STATUS.NONFINITE`` and ``CONFIG.REVISION`` (*Specification*, section Non-finite
results). The released ``rtl/`` and ``tb/`` are kept as they are, and the ECO is carried by two patches, applied in
this order with ``patch -p1``: ``eco/eco1_rtl.patch`` for the design and ``eco/eco1_tb.patch`` for ``tb/wge_tb.sv``.
With the bench patch applied, every run expects ``CONFIG`` to read 0x00011034, and the job-end read of ``STATUS``
expects ``NONFINITE`` set exactly when a beat taken since the flag was last cleared holds a word with an exponent
field of all ones. The ``registers`` run also checks that a write of 1 to ``NONFINITE`` leaves ``DONE`` set.

``model/gen_cases.py`` writes ``NAME.nonfinite.hex`` for every case. Each line belongs to one result beat and holds
the mask of its non-finite lanes, as ``nonfinite_lanes`` in the model gives it, and the bench reads the file beside
the results. ``gen_cases.py --check`` compares these files too, and the files of the five earlier cases are
unchanged. The new cases are one block each, drawn as ``workload_a`` is, with the changes below.

.. list-table:: Cases of the non-finite runs
   :header-rows: 1

   * - Case
     - Change
     - Non-finite beats
   * - ``nan_last``
     - NaN activation (0x7F) at one entry of column 127
     - 127, 255, 383 and 511, in all lanes
   * - ``nan_first``
     - NaN activation (0xFF) at one entry of column 0
     - 0, 128, 256 and 384, in all lanes
   * - ``inf_last``
     - +inf gradient at one entry of channel 15
     - 384 to 511, in lane 3 alone, infinities of the activation's sign (-inf in beat 511)
   * - ``inf_lanes``
     - one infinite gradient in each of channels 0, 5, 10 and 15
     - all, the beats of group g in lane g alone
   * - ``finite``
     - columns 0 and 127 hold one product of magnitude 1.0 to 1.75 per channel, column 64 the largest finite codes
       in one tile
     - none. Every word of beats 0, 127, 128, 255, 256, 383, 384 and 511 has the exponent field 0x7F.

The arithmetic limits what a case can hold. An infinite gradient reaches every column of its channel (as NaN where
it meets a zero activation), and a NaN activation reaches its column in all four groups. E4M3 has no infinity, and
no sum of finite products comes near the FP32 range. A job whose only non-finite beat is its last, or its first,
therefore cannot be made through the streams, and ``nan_last``, ``inf_last`` and ``nan_first`` are the nearest
cases. The bench isolates such a beat with ``m_res_ready`` instead. It holds the result stream before the beat,
clears ``NONFINITE`` with a write of 1, reads it back as 0, and then lets that one beat through.

The sign-off takes at most 12 runs of a bench, so the sequences below run as two: ``+test=nonfinite`` runs
``nonfinite_last``, ``nonfinite_first``, ``nonfinite_lanes``, ``nonfinite_jobs`` and ``nonfinite_clear`` in that
order, and ``+test=nonfinite_resets`` runs ``nonfinite_core_reset`` and then ``nonfinite_axi_reset``. Each sequence
starts from the closed job that the one before it left, and each can also be run alone as ``+test=NAME``
(``nonfinite_start`` is the first part of ``nonfinite_clear``). With the bench patch the watchdog is 30,000 ``clk``
cycles for ``nonfinite`` and 12,000 for ``nonfinite_core_reset`` and ``nonfinite_resets``.

.. list-table:: Sequences of ECO 1
   :header-rows: 1
   :widths: 16 14 34 36

   * - Sequence
     - Case
     - Drives
     - Checks
   * - ``nonfinite_last``
     - ``inf_last``, ``nan_last``, ``finite``
     - Each non-finite job is held before beat 511. ``STATUS`` is written with 0x4 under strobe 1110, with 0x2, and
       with 0x4. The last beat is held for 160 cycles and then released, the second job one ``clk`` cycle later
       against ``s_axi_aclk`` than the first. A ``finite`` job follows.
     - ``NONFINITE`` set before the last beat, kept by the first two writes and cleared by the third. Four reads of
       0x1 while the non-finite last beat is held. Back-to-back reads after the release never show ``DONE``
       without ``NONFINITE`` or the reverse, and end at 0x6. The ``finite`` job ends with ``DONE`` alone.
   * - ``nonfinite_first``
     - ``nan_first``
     - ``m_res_ready`` low from the start, then beat 0 alone, then beats 1 to 127, then the rest.
     - Three reads of 0x1 while beat 0 is held, 0x5 after beat 0 alone, 0x1 after beats 1 to 127 once the flag is
       cleared, 0x6 at the end.
   * - ``nonfinite_lanes``
     - ``inf_lanes``
     - Beats 100, 228, 356 and 484 released one at a time, each after a clear.
     - 0x5 after each beat, so that an infinity in each lane alone sets the flag.
   * - ``nonfinite_jobs``
     - ``nan_last``, ``finite``, ``inf_last``, ``finite``, ``nan_first``
     - Five jobs back to back, with and without non-finite results.
     - ``CONFIG`` 0x00011034. 0x1 right after each ``START``, so that the previous job's flag is cleared, and
       ``DONE`` with ``NONFINITE`` as the case gives at each end.
   * - ``nonfinite_start``
     - ``nan_last``
     - The ``START`` sweep below.
     - The accepted ``START`` clears the flag that the NaN last beat set (0x1 after it), and the refused one leaves
       0x6 and sets ``ERROR.START_BUSY``.
   * - ``nonfinite_clear``
     - ``nan_last``, ``inf_last``
     - The ``START`` sweep, then the W1C sweep below on beats 384 to 388 and on beat 511 of two more jobs.
     - ``NONFINITE`` cleared only by a write performed after the set edge. A write of 0x6 at the edge that sets
       ``DONE`` and ``NONFINITE`` leaves 0x6, and one edge later leaves 0.
   * - ``nonfinite_core_reset``
     - ``nan_first``, ``nan_last``, ``finite``
     - 4-cycle ``rst_n`` pulses with the flag set, in the reset sweep below on NaN beat 0 and one cycle after a
       NaN ``m_res_last``, with the sets on their way.
     - ``STATUS`` 0 after each pulse and 100 cycles later, with no job running. Beat 0 taken at every offset of
       the sweep but 0. The ``finite`` job that follows ends with ``DONE`` alone.
   * - ``nonfinite_axi_reset``
     - ``nan_first``
     - 3-cycle ``s_axi_aresetn`` pulses with the flag set, with it clear, and right after NaN beat 128 is taken.
     - ``STATUS`` reads 0x5, 0x1 and 0x5 after them, ``ERROR`` stays clear, and the job runs on to an exact end
       with 0x6.

The bench cannot see the edge at which a write is performed, so it finds that edge first. The ``START`` sweep ends
each ``nan_last`` job by releasing the held last beat at a chosen offset, in ``clk`` edges, from the rising edge
that takes a ``START`` write, and measures the offset at the ports. ``BUSY`` falls 5 edges after the last beat, and
a ``START`` is accepted only at a later edge. A ``START`` that is accepted at one offset, beside one that is refused
when the beat is taken a single edge later, was therefore performed at the first edge at which ``BUSY`` is low. On
the patched RTL the ``START`` was refused with the last beat taken 2 edges before the write and accepted with it
taken 3 edges before, so a write is performed 3 edges after it is taken, and ``NONFINITE`` read 0 after that
``START``.

The W1C sweep takes one non-finite beat of ``inf_last`` at a time, with a write of 1 to ``NONFINITE`` timed so that
it is performed 2 edges after to 2 edges before the beat's set, and reads the flag back. The bench takes the
write's edge from the ``START`` sweep, because every register write takes the same path from the AXI side. One step
of the sweep, and the write of 0x6 on the last beat of the first extra job, are performed at the set edge itself.

The reset sweep runs seven ``nan_first`` jobs. Each holds the result stream before beat 0, lets that beat go at a
falling ``clk`` edge, and lowers ``rst_n`` for 4 cycles from the falling edge 0 to 6 cycles later (the offset). The
beat is taken at the second rising edge after its release. ``rst_n`` passes two ranks of the reset tree, so the
ranks of the set, the egress and the register file enter reset at the third rising edge after ``rst_n`` falls. The
reset therefore finds the set in ``job_nonfinite_rank[3]`` to ``job_nonfinite_rank[0]`` at offsets 1 to 4, and in
``STATUS`` one and two edges after it was set at offsets 5 and 6. At offset 0 the reset would find the set in the
egress's own register, but the beat is not taken there, because the egress gates ``m_res_valid`` with the first rank
of the reset tree. The bench checks at the ports that the beat was taken at every other offset. The offsets follow
from the depth of the reset tree and of the ranks of the set, and a change to either moves the rank that each offset
reaches.

Results
^^^^^^^

Each of the ten earlier runs and the eight sequences, one run each, were run in Verilator 5.046 (``--binary
--timing``) on three scratch copies of ``rtl/``, ``tb/`` and ``tests/``, each with the bench patch and each built
with at most two threads. Grouped into ``nonfinite`` and ``nonfinite_resets`` on the patched RTL, the sequences pass
as well (16,987 and 9,424 ``clk`` cycles to the end of the last job, the second with the reset sweep); the figures
below are from the separate runs. The first holds the released RTL, the second the RTL with ``eco/eco1_rtl.patch``,
and the third a copy of the second with 14 mutants made by hand, one of them selected by ``+mutant=N``. The patched
RTL passes every run (``BENCH PASS``, 0.3 to 2.5 s for each run, the longest new run ``nonfinite_core_reset`` with
8,192 ``clk`` cycles). With no mutant selected, the third copy passes every run as well.

.. list-table:: Runs on the released RTL with the bench patch
   :header-rows: 1

   * - Runs
     - Result
   * - ``workload``, ``backpressure``, ``bursty``, ``slow_gradient``, ``reset_stall``, ``axi_reset``
     - pass
   * - ``one_block``, ``core_reset``, ``registers``
     - fail, ``CONFIG`` reads 0x00001034
   * - ``specials``
     - fail, ``STATUS`` reads 0x2 at the end of the job, 0x6 expected
   * - the eight sequences of ECO 1, each run alone
     - fail, ``NONFINITE`` never set (``nonfinite_core_reset`` fails only on the read before its first pulse)

.. list-table:: Mutants of the patched RTL
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Runs that fail
   * - 1: a set takes priority over a ``START``
     - none. A set and an accepted ``START`` never meet at one edge, because the last set of a job arrives with
       ``DONE`` (*Specification*, section Non-finite results).
   * - 2: one rank fewer, the set one edge early
     - ``nonfinite_clear`` (the write at the set edge clears the flag, and the write of 0x6 there leaves 0x2)
   * - 3: one rank more, the set one edge late
     - ``nonfinite_clear`` (a write one edge after the set leaves the flag set)
   * - 4: the detector reads exponent bits 0 to 6 (``m_res_data[32 j + 23 +: 7]``)
     - ``workload``, ``nonfinite_last``, ``nonfinite_first``, ``nonfinite_jobs``, ``nonfinite_core_reset`` (finite
       words with the exponent field 0x7F set the flag)
   * - 5: the detector reads exponent bits 1 to 7
     - none. It differs only on the exponent field 0xFE, and no job reaches 2\ :sup:`127`.
   * - 6: a write of 1 takes priority over a set
     - ``nonfinite_clear`` (the write at the set edge clears the flag)
   * - 7: a ``START`` does not clear the flag
     - ``nonfinite_last``, ``nonfinite_jobs``, ``nonfinite_start``, ``nonfinite_clear``
   * - 8: the ranks of the set have no reset
     - none. A set that is on its way when the ranks enter reset moves on and reaches the register file by the
       fourth edge of the reset, while the register file is still in reset, so no pulse of 4 cycles or more can show
       the mutant. The reset sweep confirms it at every offset.
   * - 9: the flag set by ``m_res_valid`` without ``m_res_ready``
     - ``nonfinite_last``, ``nonfinite_first``, ``nonfinite_lanes``, ``nonfinite_start``, ``nonfinite_clear``
   * - 10: lane 3 not read
     - ``nonfinite_last``, ``nonfinite_lanes``, ``nonfinite_jobs``, ``nonfinite_clear``
   * - 11: lane 0 not read
     - ``nonfinite_lanes``
   * - 12: the flag not cleared by ``rst_n``
     - ``nonfinite_core_reset``
   * - 13: the write of 1 ignores ``s_axi_wstrb``
     - ``nonfinite_last``
   * - 14: the flag cleared by a write of 1 to bit 1 instead of bit 2
     - ``nonfinite_last``, ``nonfinite_first``, ``nonfinite_lanes``, ``nonfinite_start``, ``nonfinite_clear``,
       ``nonfinite_axi_reset``

Mutants 2, 3 and 6 are caught by ``nonfinite_clear`` alone. The back-to-back reads of ``nonfinite_last`` did not
land on the one edge at which an early or a late set would show, and no run reads ``STATUS`` at a chosen edge except
through the two sweeps. The sweeps rest on the write to ``STATUS`` taking as many edges as the write to ``CTRL``,
which the ports cannot show. The ``START`` sweep covers offsets from -7 to -1 and fails if the boundary lies
outside them. A set and a ``START`` at one edge, and a write of 1 while ``s_axi_aresetn`` falls, were not run.

The sign-off's mutation run on the patched RTL left survivor 96 of the control draw, the reset write of
``job_nonfinite_rank[3]`` disabled (``wge_top``, line 275), the rank nearest the egress. Like survivor 103 of the
release (section Mutants and coverage), the rank then keeps its value through a core reset and passes a stale set
west after the release, which sets ``NONFINITE`` with no beat taken. The two pulses of ``nonfinite_core_reset`` with
a set on its way both met the set in rank 2, and the reset sweep was added for this survivor. The mutant was built
by hand into a copy of the patched RTL, beside the same change on ranks 2, 1 and 0 and on the egress's
``job_nonfinite`` (its reset removed), each selected by ``+mutant=N``. The ten earlier runs, ``nonfinite``,
``nonfinite_resets`` and ``nonfinite_core_reset`` were run on each with the bench before and after the sweep, and on
mutant 8 with the sweep, in Verilator 5.046 built with at most four threads. With the sweep, the patched RTL passes
the ten earlier runs, the two grouped runs and the eight sequences run alone, and the released RTL fails the same runs
as in the table of the released RTL above.

.. list-table:: Reset mutants of the non-finite flag
   :header-rows: 1
   :widths: 40 25 35

   * - Mutant
     - Fails before the sweep
     - Fails with the sweep
   * - ``job_nonfinite_rank[3]`` keeps its value in reset (survivor 96)
     - none
     - ``nonfinite_core_reset``, ``nonfinite_resets``: ``STATUS`` reads 0x4 after the pulse at offset 1 and
       100 cycles later
   * - ``job_nonfinite_rank[2]`` keeps its value in reset
     - ``nonfinite_core_reset``, ``nonfinite_resets``
     - the same, at offset 2 and after the pulse one cycle after the NaN ``m_res_last``
   * - ``job_nonfinite_rank[1]`` keeps its value in reset
     - none
     - ``nonfinite_core_reset``, ``nonfinite_resets``, at offset 3
   * - ``job_nonfinite_rank[0]`` keeps its value in reset
     - none
     - ``nonfinite_core_reset``, ``nonfinite_resets``, at offset 4
   * - the egress's ``job_nonfinite`` keeps its value in reset
     - none
     - none
   * - 8: the ranks of the set have no reset
     - none (table above)
     - none

The same mutation run, ``signoff run signoff/wge_top_eco1.toml --only lock,design,bench,coverage,mutants`` on the
patched RTL with the bench before the sweep, passed bench, coverage and mutants. Its other survivors are the
release's: 9, 12 and 25 are the same statements as the release's 9, 12 and 25, and 104 (the reset write of
``job_start_rank`` for the region of pair 4 disabled) is the release's 103 on another rank. The reasons in the table
of surviving mutants hold for them, and the lockstep runs were not repeated on the patched RTL.

Each rank mutant fails at the one offset at which the reset finds the set in its rank, and the runs not listed pass,
as do all runs with no mutant selected. The egress's register mutant is equal to the RTL in every cycle. The
register loads the handshake, and ``m_res_valid`` is gated low from the edge before the egress enters reset, so the
register always holds 0 when its reset begins.

Core reset against s_axi_aclk (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI ready signals must be low at every ``s_axi_aclk`` edge after the first one that samples ``rst_n`` low, until
the core's reset tree has left reset, and a request taken at that first edge is answered SLVERR and not performed
(*Interface*, section Outcomes where requests meet). ECO 1 makes the slave meet this when the first edge of the
reset is an ``s_axi_aclk`` edge, and the bench patch checks it in two ways.

The AXI monitor counts the ``s_axi_aclk`` edges that sample ``rst_n`` low and the ``clk`` edges since ``rst_n``
rose, and fails when a ready signal is high at an ``s_axi_aclk`` edge after the first one of a pulse, through the
second ``clk`` edge with ``rst_n`` high again, where the last of the two ranks of the reset tree leaves reset. It
applies in every run and every pulse. How long the ready signals stay low after that is not checked.

At the end of ``+test=core_reset`` four 4-cycle pulses run with the engine idle and ``NUM_BLOCKS`` at 0x0F0F. The
first edge with ``rst_n`` low is a rising ``s_axi_aclk`` edge (phase 0) or the ``clk`` edge after one (phase 1).

.. list-table:: Pulses against the phase of s_axi_aclk
   :header-rows: 1

   * - Phase, requests
     - Drives
     - Expected
   * - 0 and 1, after the first ``s_axi_aclk`` edge of the pulse
     - A write of 0x100 to ``NUM_BLOCKS`` (AW and W together) and a read of it, presented at once and held until
       taken
     - Ready low before every later ``s_axi_aclk`` edge of the pulse. Both taken only after the core has left
       reset and answered OKAY. ``NUM_BLOCKS`` reads 0x100.
   * - 0 and 1, before the first ``s_axi_aclk`` edge of the pulse
     - The same
     - Both taken at that first edge and answered SLVERR. ``NUM_BLOCKS`` reads 0.

In each case ``STATUS`` and ``ERROR`` read 0 after the pulse, and the engine stays idle for 100 cycles after the
last one. On the patched RTL the requests of the late cases were taken 12 and 11 edges after the pulse's first edge
(``rst_n`` low at edges 5684 to 5687 and 5747 to 5750, taken at edges 5696 and 5758), and those of the early cases at
the pulse's first ``s_axi_aclk`` edge (5808 and 5862).

The bench was run in Verilator 5 (``--binary --timing``, four build threads) on two scratch copies of ``rtl/``,
``tb/`` and ``tests/`` with the bench patch: one with ``eco/eco1_rtl.patch``, and one with the RTL patch without the
change to the slave's ready gate. On the first every one of the twelve runs passes. On the second, ``core_reset``
fails with 8 errors, among them::

   BENCH FAIL cycle 4272: AXI ready high during core reset, s_axi_aclk edge 2 with rst_n low: awready 1 wready 1 arready 1
   BENCH FAIL cycle 5691: core reset at phase 0, requests after its first s_axi_aclk edge: write taken at edge 5686 answered 10, expected 00
   BENCH FAIL cycle 5703: core reset at phase 0, requests after its first s_axi_aclk edge: register 010 reads 00000000, expected 00000100

The first line is the monitor on the pulse one cycle after ``m_res_last``, the only earlier pulse of the run that
starts on an ``s_axi_aclk`` edge. ``nonfinite_resets`` also fails there, at offsets 0, 2, 4 and 6 of its reset sweep,
and the other ten runs pass. A mutant with the ready gate loaded from ``rst_n`` alone, which opens the ready signals
before the core has left reset, fails ``core_reset`` and ``nonfinite_resets`` on the responses and the read of
``NUM_BLOCKS`` rather than on the monitor, because the ready signals are registered on ``s_axi_aclk`` and the monitor
watches only two ``clk`` edges after the release.

The pulses run only with the engine idle, only for 4 cycles, and never together with ``s_axi_aresetn``. When a read
and a write are taken at one edge, the bench takes the write as performed first, as in ``registers``. The read data
of a SLVERR response is not checked.

Throughput
----------

The ``workload`` run measures each job from the rising ``clk`` edge that takes its first activation beat to the edge
that takes ``m_res_last``. With MACs of a job = blocks x 128 entries x 128 columns x 16 channels, the bench prints

- ``FIGURE macs_per_cycle`` = (MACs of B - MACs of A) / (cycles of B - cycles of A),
- ``FIGURE macs_per_column_cycle`` = ``macs_per_cycle`` / 4.

Fixed costs (pipeline fill, result drain) are the same in both jobs and cancel, so the figure is the cost of two
more blocks in steady state.

.. list-table:: Throughput (``+test=workload``, Verilator)
   :header-rows: 1

   * - Figure
     - Value
   * - Job A cycles (1 block)
     - 1,088
   * - Job B cycles (3 blocks)
     - 2,112
   * - ``macs_per_cycle``
     - 512.000
   * - ``macs_per_column_cycle``
     - 128.000

Limits of the bench
-------------------

The specification gives no exact latency from a reset edge to the ports. The bench therefore allows one ``clk``
edge after ``rst_n`` falls for the stream ready signals and ``m_res_valid``, one ``s_axi_aclk`` edge after
``s_axi_aresetn`` falls, and two ``s_axi_aclk`` edges for the first access after ``s_axi_aresetn`` rises. The AXI
ready signals may be high at the first ``s_axi_aclk`` edge that samples ``rst_n`` low, and are checked low from the
next one through the second ``clk`` edge with ``rst_n`` high again. How much longer they stay low is not checked,
and a request taken before the core's own hold ends is judged only by its response. The saturation of ``CYCLES`` is not reached at the ports in a short run and is not
tested. A ``STATUS.DONE`` write in the very cycle in which a job ends is run only by ``nonfinite_clear`` of ECO 1.
Scan is not exercised by this bench.

The top ties the tile's ``act_valid`` high and makes its bubbles by sending no ``act_load``, so the low path of
``act_valid`` is not used at the top and ``wge_tb`` does not test it. The tile's sign-off runs this bench on tile 0
and does not reach it either. The path is simulated by ``make sim-act-valid`` (sources in ``sim/act_valid/``, build
in ``build/sims/act_valid``, report ``runs/sim-act-valid.txt``) in Verilator (``--binary --timing --assert``). A
copy of the tile takes 128 words with ``act_valid`` low on 37 of them, beside the unchanged tile with ``act_valid``
high and the same other inputs, with ``adv`` held high. A second copy, with ``act_valid`` forced high by
``forced_high.patch``, takes the same inputs as the first as a control. The target fails when any figure below
differs.

.. list-table:: ``make sim-act-valid``, 512 slices, 148 of them from words with ``act_valid`` low
   :header-rows: 1

   * - Tile
     - ``psum_out_valid`` low
     - Wrongly valid
     - Valid and equal to the unchanged tile's
   * - Under test (``rtl/``)
     - 148
     - 0
     - 364
   * - ``act_valid`` forced high
     - 0
     - 148
     - 364

These are the figures of the earlier scratch bench. With the forced copy as the tile under test
(``SIM_ACT_VALID_PATCHES=sim/act_valid/forced_high.patch``), the target reported the 148 slices as wrongly valid
and ended with SIM_ACT_VALID FAIL. Build and run take 41 s.

Mutants and coverage
--------------------

``signoff run signoff/wge_top.toml --only mutants,coverage`` passes: the runs reach the required line and branch
coverage, and they catch enough of the 30 drawn mutants and of the 20 control mutants. The first draw left three
survivors. Two of them (an E4M3 subnormal exponent constant and the E5M2 NaN test of one multiplier) showed that the
``specials`` case reached some entries and lanes only by chance, and the case was extended so that every entry meets
every subnormal code and every lane sees an infinity. After the stream handshakes of the top were registered,
the draw changed, and two survivors on the job ranks led to the last part of ``core_reset`` (a core reset one cycle
after ``m_res_last`` and right after a ``START``), which they also survive. The draw of the top's sign-off run on
run D (commit 0f89a86, *Sign-off of wge_top*), which mutates the frozen RTL, leaves four survivors: numbers 9, 12
and 25 of the 30 and number 103 of the control draw. Each is built into a copy of the RTL and simulated beside the
unchanged RTL by ``make sim-lockstep`` (see below). None of them changes a port, so no test was added for them, and
the table gives the reason for each.

The tile's own draw, which mutates tile 0 only, left three survivors on the rebuilt tile (``signoff run
signoff/wge_tile.toml``, runs record *Rebuild of wge_tile*). Two of them, an infinity's sign in one column's sum and
the E5M2 infinity test of one multiplier, showed that the ``specials`` case had infinities of one sign in no column,
and in block 2 the same four channels infinite at every entry, so a single wrong multiplier was hidden. The case
gained columns 114 to 117, whose activations are negative so that four channels expect -inf with no positive
infinite product, and columns 118 to 125, where each multiplier of tile 0 alone turns its column into NaN through
infinity times zero. Built by hand into copies of the RTL, each of the two mutants then fails ``specials`` (-inf
expected, NaN read; NaN expected, +inf read), and the unchanged RTL passes, and the tile's next whole sign-off run
caught both. The third survivor is in the table with the top's four.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - 9: the reset condition of ``job_done_rank[1]`` stuck at 0 (``wge_top``, line 266)
     - Yosys reads the job ranks, which are unpacked arrays, as memories whose reset and load are two writes of one
       word, and the load takes priority when both are enabled. The mutant enables the reset write in every cycle.
       Out of reset the load overrides it, and in reset both versions write 0, so the mutant is equal to the RTL in
       every cycle and no test can catch it. In the lockstep runs the rank never differed. The sign-off's proof left it
       undecided.
   * - 12: the clear of free flag 3 (bank 1 of activation set 1) stuck at 0 (``wge_act_ingress``, line 155)
     - Without the clear, bank 1 of set 1 never waits for its release before block b + 2 is written into it. The
       wait is never needed. The beats of bank 1 follow the 64 beats of bank 0 of the same set, whose flag still
       works, so the first write into bank 1 comes at least 64 cycles after the release of bank 0. Pair 1 releases
       bank 1 six advancing cycles after pair 0 releases bank 0, and ``adv`` falls only in the last block of a job,
       which no block b + 2 follows. In the lockstep runs flag 3 differed in 91,388 cycles and the FIFO pop in none.
       Simulated from the RTL with assertions enabled (Verilator ``--assert``), the mutant trips the ingress's
       assertion (a release of a free bank) in every job of two blocks or more, in 6 of the 10 bench runs. The
       sign-off reads its mutants without assertions.
   * - 25: the reset of ``loading`` in the sequencer lost (``wge_seq``, line 54)
     - A reset during a shadow load leaves ``loading`` set, so after the release the sequencer reads the 64 words of
       group 0 from gradient bank 0 into the tiles' shadow registers and then sets ``loaded``. No group is issued
       from them, because issue also needs a block of accepted activations, which needs a job, and the next job's
       start clears ``loading`` and ``loaded``. That start also ends the stale reads before the job's first gradient
       beat is written, and the job's own first load, which waits for a full gradient bank, replaces every shadow
       word before the first group swaps them in. In the lockstep runs ``loading`` differed in 463 cycles, the
       mutant alone read a stale shadow word from a gradient bank in 463 cycles, and the gradient banks' assertion
       against a read and a write in one cycle never fired.
   * - 103: the reset condition of ``job_start_rank[2]`` stuck at 1 (``wge_top``, line 264, control draw)
     - The mutant disables the reset write, so during a core reset the rank keeps its value (it does not take its
       neighbour's, because the load write is off in reset too). A reset that falls within a few cycles of a
       ``START`` holds the start in rank 2 and passes it to rank 3 and to ``u_rmw`` after the release. There it
       clears the column, group and block counters, which the reset has already cleared and which only a partial
       sum of a new job can advance, hundreds of cycles later. In the lockstep runs the stale start reached
       ``u_rmw`` 8 times, and the ports stayed equal.
   * - The reset value of ``s4_valid`` inverted in tile 0 (``wge_tile``, from the tile's own draw)
     - After a reset the stale valid passes through tile 0's later valid stages and leaves it as one cycle of
       ``psum_out_valid``, six cycles after the release. Tile 1 passes a partial sum on only when its own
       ``s6_valid`` is set as well, which needs a slice of a new job that cannot arrive that soon, so the valid is
       dropped there. Nothing else reads it. The same mutation in tile 15 would reach the read-modify-write adders
       directly; that case was not simulated.

Lockstep simulation of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-lockstep`` builds the four survivors of the top into one copy of the RTL, in the form in which the
sign-off mutates them, and selects one with the plusarg ``+mutant=N``. Mutants 9 and 103 act on the reset write of
the rank alone, as described in the table, and ``+as_written`` gives their reading as written, with if and else.
The copy is made in ``build/sims/lockstep`` from ``rtl/`` by the patches ``sim/lockstep/mutant-*.patch``, and its
modules are renamed with the suffix ``_mutant``. It drives the ports of a copy of ``wge_tb`` made by
``sim/lockstep/bench.patch``, and the unchanged RTL runs beside it on the same inputs in the same Verilator 5.046
simulation (``--binary --timing --assert``). All 14 output ports (182 bits) of the two are compared at every rising
and falling ``clk`` edge. Assertion failures are counted and do not stop a run.

Each variant runs the ten runs of the bench and two directed runs, which the copy of the bench adds. In the
random-data jobs of the second run the bench checks everything but the result data, which only the comparison
judges. The target writes ``runs/sim-lockstep.txt`` and fails when the ports differ for a survivor or for the
unchanged copy, when one of their runs does not end with ``BENCH PASS``, when an assertion other than the ingress's
under mutant 12 fails, when the state that the table names behaves otherwise (rank 1 ever different under mutant
9, flag 3 never or the pop ever different under mutant 12, ``loading`` never different under mutant 25, no stale
start at ``u_rmw`` under mutant 103), or when the reading of mutant 9 as written leaves the ports equal in any run.
It took 222 s to build and 363 s to run with four jobs.

.. list-table:: Directed runs of the lockstep simulation
   :header-rows: 1

   * - Run
     - Drives
   * - Reset sweep
     - Core resets of 4, 5, 6, 7, 8, 11, 16 and 37 cycles that start 0 to 14 cycles after the edge that takes the
       ``START`` write, and 0 to 14 cycles after the edge that takes ``m_res_last``, each followed at once by a
       ``one_block`` job run to its end (240 resets). Resets of 4 to 16 cycles after every seventh count from 240 to
       506 activation beats of ``one_block``, which covers the shadow loads of all four groups, after 1 to 481
       result beats in steps of 40, in ``mixed`` with one gradient beat every 4 cycles after 300 to 965 activation
       beats, and in a last block of ``mixed`` stalled by ``m_res_ready`` for 300 cycles (66 resets). Then a
       ``one_block`` and a ``workload_b`` job.
   * - Ingress sweep
     - Jobs of 4 and 6 blocks of random data with activations always valid and one gradient beat every 2, 4, 6 or
       8 cycles, so that the activations run up to two blocks ahead of the loads. Six jobs of 4 to 6 blocks with
       random flows on all three streams, a 5-block job with ``m_res_ready`` held low for 400 cycles in its last
       block, a 6-block job with every stream always valid, and a 4-block job with one activation beat every 2
       cycles (17 jobs). The top exponent bit of every input byte is cleared, so that no input is an infinity or a
       NaN.

.. list-table:: ``make sim-lockstep``, 452,304 ``clk`` cycles for each variant over the 12 runs
   :header-rows: 1

   * - Mutant
     - Edges with the ports different
     - Bench
   * - None (plusarg 0)
     - 0
     - every run passes
   * - 9
     - 0
     - every run passes
   * - 12
     - 0
     - every run ends with ``BENCH PASS``, and the ingress's assertion fails in 8 of them (48 times)
   * - 25
     - 0
     - every run passes
   * - 103
     - 0
     - every run passes
   * - 103 as written
     - 0
     - every run passes
   * - 9 as written
     - 109,208
     - every run fails

Mutant 9 read as it is written holds rank 1 of the job-end chain in reset. Every one of the 12 runs fails on it and
shows the ports different, at least ``s_axi_rdata`` in each, so every run of the target checks the comparison. The
same reading of mutant 103, in which rank 2 of the job-start chain loads its neighbour during reset, changes no port
in any run. Given that reading of mutant 9 as the only survivor (``make sim-lockstep SIM_LOCKSTEP_EQUAL=9-written
SIM_LOCKSTEP_DIFFER=``), the target listed the differing ports and the failed bench of each of the 12 runs and
ended with SIM_LOCKSTEP FAIL.

The earlier scratch runs gave the same verdicts. The cycle count, the 48 assertion failures, the 109,208 edges and
the counts of flag 3 and ``loading`` in the table of survivors are new, because the directed runs were written
again. The scratch runs took 317,168 cycles for each mutant.

Scan, reset and floorplan checks
--------------------------------

Four checks stand beside the sign-off command and cover what it does not judge. Each is a make
target in ``flow/checks.mk``, takes its databases or netlists as make variables, writes a short report under
``runs/`` that names the script and its inputs, and exits non-zero when a limit is missed or when the check cannot
run (a missing file, a tool error, a time-out, a report line that is not understood). ``make checks`` runs all four.
Each target prints its run time and adds it to ``build/checks/times.txt``.

.. list-table:: Check targets
   :header-rows: 1

   * - Target
     - Script
     - Inputs (make variables and defaults)
     - Report
   * - ``check-scan-tile``, ``check-scan-top`` (``check-scan`` runs both)
     - ``scripts/scan_sim.py``, ``tb/scan_tile_tb.sv``, ``tb/scan_top_tb.sv``, ``tb/scan_shift_check.sv``,
       ``tb/scan_gate_check.sv``
     - ``CHECK_TILE_NETLIST`` and ``CHECK_TOP_NETLIST``, by default ``build/NAME/6_final.v``, else a netlist written
       from the level's latest database. ``CHECK_TILE_STITCH`` (``build/wge_tile/reports/3_1_scan_chains.txt``) and
       ``CHECK_TOP_STITCH`` (``build/wge_top/logs/3_place.log``).
     - ``runs/check-scan-tile.txt``, ``runs/check-scan-top.txt``
   * - ``check-reset``
     - ``scripts/reset_sim.sh``, ``tb/reset_x_tb.sv``
     - ``CHECK_RESET_RTL`` (``rtl``), ``CHECK_RESET_PULSES`` (``4 16``)
     - ``runs/check-reset.txt``
   * - ``check-vt``
     - ``scripts/vt_check.py``
     - ``CHECK_TILE_DB`` and ``CHECK_TOP_DB``, by default ``build/NAME/6_final.odb``, else the level's latest
       database. ``CHECK_SLVT_MAX_PCT`` (32).
     - ``runs/check-vt.txt``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``, the checks of ``flow/top_checks.tcl``
     - ``CHECK_TILE_DB``, ``CHECK_TOP_DB``, ``CHECK_CHANNEL_MAX_UM`` (12.0)
     - ``runs/check-floorplan.txt``

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The check first traces every chain in the netlist, from ``scan_in[c]`` through the scan flip-flops and any buffers
and inverters to ``scan_out[c]``. A chain that forks, ends on another port, meets a flip-flop twice or passes a net
with more than one driver fails here. The length of each chain and its inversion (one per QN output and per inverter)
come from this trace, and the lengths must equal the stitch report's. At the top, chains 0 to 3 enter each tile at
``scan_in[c]`` and leave at ``scan_out[c]``, and the tile's own trace gives what lies between.

The netlist is then simulated in Verilator with ``scan_en`` held at 1 and both clocks at the 4 ns shift period. Cell
models come from the kit's Liberty files through Yosys ``read_liberty``, the clock gate from
``tb/cells/ICGx1_ASAP7_75t_L.v`` and the SRAMs from ``tb/macros``. Cells without connections (taps, fill) get empty
modules. Every chain is fed its own pseudo-random sequence, and after as many cycles as the chain is long, each bit
at ``scan_out[c]`` must equal the bit shifted in that many cycles before, inverted when the trace says so. A chain
that differs is searched for the length and inversion that it does show. ``tb/scan_gate_check.sv`` is bound into
every clock gate cell and fails the run when a gate passes no edge in a shift cycle. In shift the gate enables come
from scanned registers, so a gate whose test enable does not reach 1 closes in some cycles. The netlist of the tile is written with one
port per bit, so the script places it behind a wrapper with the RTL's vector ports, which Verilator also compiles
once for the sixteen instances (``--hierarchical``).

Reset simulation
~~~~~~~~~~~~~~~~

``tb/reset_x_tb.sv`` holds ``rst_n`` and ``s_axi_aresetn`` low together for 4 ``clk`` cycles (the specification's
shortest pulse) in one run and for 16 in another, with every input defined and ``scan_en`` at 0. No register has an
initial value, so every register starts at X. From the release on, the bench samples the stream ready signals,
``m_res_valid``, ``m_res_last``, the AXI ready, valid and response outputs and the ``psum_out_valid`` of each of the
sixteen tiles in the middle of each of 41 ``clk`` cycles. Any X or Z fails the run.

The simulation is of the RTL as elaborated by Yosys (``read_slang --keep-hierarchy``, ``proc``), written as Verilog
with one module per instance and no generate blocks, and run in Icarus. Icarus cannot build the RTL itself in
reasonable time. Its elaboration searches the scopes that each generate block has made in every instance of the
module, so its time grows with the square of the instances of a module with generate blocks, and the tiles hold
thousands of per-bit generate blocks in their adders and leading-zero counters. Conditions that are unknown become
multiplexer selects after ``proc``, which give X where the two values differ. The check is therefore no more optimistic
than an RTL simulation.

.. list-table:: Build time of the four-state simulation of wge_top (Icarus 13)
   :header-rows: 1

   * - Input
     - Build
   * - RTL, 2 tiles alone (``wge_tile`` instantiated twice)
     - 6 s
   * - RTL, 4 tiles alone
     - 27 s
   * - RTL, 8 tiles alone
     - 135 s
   * - RTL, ``wge_top``
     - 1,156 s (1,148 s of elaboration)
   * - Elaborated by Yosys, one flat module
     - 35 s in Yosys, 241 s in Icarus
   * - Elaborated by Yosys, one module per instance (``scripts/reset_sim.sh``)
     - 32 s in Yosys, 10 s in Icarus

The first runs of this bench reported every output unknown in every cycle. The cause was the bench, not the design.
Icarus 13 returns 1 for ``$isunknown`` of a function call even when the result is known (``control(4)`` was
``00``), so the bench now tests a stored copy of the outputs bit by bit.

Threshold voltage and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-vt`` counts the cells of each level by their flavour (the ``_SL``, ``_L`` and ``_R`` suffix). Physical-only
cells (taps, fill and decap) are left out, which raises the SLVT share, and the macros and the hardened tiles are
not cells of the top. The SLVT share of each level must not exceed 32%.

``check-floorplan`` runs ``scripts/check_floorplan.py`` on the tile's database, as ``make tile-check`` does in CI,
and the top's checks on the top's database. At the top, the tiles must stand in one row with one orientation, so
that bit i of ``psum_out`` meets bit i of the next tile's ``psum_in`` at the same height, and the plain channel
between neighbours must be wider than zero and at most 12 um. The ``s_act_`` and ``s_grad_`` ports must lie on
the west edge, the ``m_res_`` ports on the east edge, every other port on the south edge and none on the north
edge, and the macros must be placed, fixed and clear of each other. Fill and decap cells are left out of the tile's
placed utilization, and the chain trace follows buffer strings of any length, because hold repair after the clock
tree puts long strings of buffers on the chains.

Results
~~~~~~~

The tile has a final database and netlist (``build/wge_tile/6_final.odb`` and ``6_final.v``, routed and filled).
The top has none yet, so its scan check ran on a netlist that ``make check-scan-top`` wrote from its latest database,
``5_1_cts.odb`` (after the clock tree, on the routed tile's views), and its other checks on ``4_dplace.odb``. Each
figure below names the command that gave it.

.. list-table:: Scan shift, the tile's ``6_final.v`` and the top's netlist from ``5_1_cts.odb``
   :header-rows: 1

   * - Chains
     - Flip-flops per chain (trace and stitch report)
     - Inverting
     - Shift
   * - wge_tile 0 to 3
     - 891
     - yes
     - all bits equal
   * - wge_top 0 to 3 (through the 16 tiles)
     - 14,256
     - no
     - all bits equal
   * - wge_top 4 to 6
     - 1,475
     - yes
     - all bits equal
   * - wge_top 7
     - 1,474
     - no
     - all bits equal
   * - wge_top 8 (``s_axi_aclk``)
     - 88
     - no
     - all bits equal

Every clock gate passed every shift edge, 37 in the tile and 619 in the top with its tiles. The tile's netlist
carries its clock tree and the hold buffers on its chains. On two cores the tile took 263 s (``make check-scan-tile``,
256 s of it the Verilator build) and the top 488 s (``make check-scan-top``).

The first netlists failed the trace, because of a fault of the flow rather than of the chains::

   scan_sim: net scan_out_net_0 of wge_tile on a chain has 2 drivers: _2585_/L, scan_out_buffer_0/Y
   scan_sim: net _01224_ of wge_top on a chain has 2 drivers: _36051_/L, \m_res_data[77]_reg/QN

The RTL ties the scan outputs low, and the stitch scripts move each ``scan_out`` port to the end of its chain but
leave the old tie net under the port's name. The databases are connected correctly, but ``write_verilog`` names the
tie net and the port alike, so every netlist written from them joined the port to the tie. In the tile the tie drives
nothing else, and the tile's fill stage removes it. In the top the tie of ``scan_out[4]`` also drives
``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and the 128 bits of tile 0's ``psum_in``, so ``flow/port_nets.tcl`` renames
such a net after its driver before a netlist is written. The checks write their netlists after it, and the top's
fill stage sources it before the final database is saved.

.. list-table:: Reset, threshold voltage and floorplan
   :header-rows: 1

   * - Check (command)
     - Input
     - Result
   * - ``make check-reset``
     - ``rtl/``
     - All 27 outputs known in all 41 cycles after a 4-cycle and after a 16-cycle reset. Yosys 39 s, Icarus 16 s,
       13 and 14 s for the runs, 82 s in all.
   * - ``make check-vt``
     - ``6_final.odb`` (tile), ``4_dplace.odb`` (top)
     - SLVT 1,144 of 33,921 cells (3.4%) in the tile and 3,007 of 27,712 cells (10.9%) in the top, with 36,369 and
       32,246 physical-only cells left out. 3 s.
   * - ``make check-floorplan``
     - ``6_final.odb`` (tile), ``4_dplace.odb`` (top)
     - All 6,168 tile checks pass (starting utilization 0.580, placed 0.646, chains of 891). Channels of 6.426 um
       between all 16 tiles, 324 ports west, 131 east, 129 south and none north, 42 macros clear. 7 s.

Bad inputs
~~~~~~~~~~

Each check was seen to fail on a bad input made in a build folder.

.. list-table:: Failures on bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - ``check-scan-tile``
     - Tile netlist with the ``SE`` pin of the clock gate ``column[0].u_col/gate[1]`` tied to 0
     - ``closed in shift (SE 0) at 6000 ps``. Chains 0 and 1 differ in 264 and 233 of 513 bits and match no length.
       SCAN_SIM FAIL.
   * - ``check-scan-tile``, ``check-scan-top``
     - The tile's ``6_final.v`` and the netlists written from the databases, as they are
     - The two-driver messages above. SCAN_SIM FAIL before the simulation.
   * - ``check-reset``
     - Copy of ``rtl/`` in which ``wge_egress`` lost the reset of ``out_valid``
     - ``m_res_valid: unknown in 40 of 41 cycles, first in cycle 1 after the release`` and ``m_res_last: unknown in
       41 of 41 cycles``, after both pulses. RESET_SIM FAIL.
   * - ``check-vt``
     - Tile database with every LVT cell that has an SLVT twin swapped to it
     - ``vt_check: FAIL wge_tile: SLVT share 100.0% above 32%``
   * - ``check-floorplan``
     - Top database with tile 15 moved 10 um east and ``scan_en`` moved to the north edge
     - ``check_channels: 16.426 um between pair[7].tile[0].u_tile and pair[7].tile[1].u_tile``,
       ``check_pin_sides: scan_en on the north edge, expected south``, and three macro overlaps with the moved tile.
       FLOORPLAN_CHECK FAIL.

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

The scan simulation is two-state and zero-delay, so it shows the order and wiring of the chains, the scan enables and
the clock gates in shift, but neither capture nor shift timing (which sign-off times in the ``shift`` mode). Both
clocks run at one period in the top's shift, as the shift constraints state. The trace counts inversion through QN
outputs and inverters only, and a chain through any other cell fails it. The reset simulation judges the outputs
after the release, not during the reset, and runs no traffic. It is a simulation of the elaborated RTL, not of a
netlist, so the scan multiplexers and the tile's netlist are not part of it.

Read-back of the hand-off views
-------------------------------

``scripts/read_back.py`` (run by ``make handoff``) reads each level's views as the chip team will: the LEF and
Liberty into OpenROAD and OpenSTA on a wrapper of one instance, the GDS into KLayout. It compares pin names,
directions, layers, edges and shapes with the signed-off database, the GDS's top cell and size with the LEF, and the
slack through the Liberty at SS and FF, under sign-off's own constraints, with sign-off's slack at the same ports.
An output may differ from sign-off by an offset that all outputs of a corner and check share, and then by at most
20 ps above it and by at most 20 ps plus a tenth of the reference register's clock arrival below it: sign-off gives
back the derate on the clock path that an output's register shares with the budget's reference register, and the
views cannot carry that credit, so such outputs read less slack through the Liberty. An input may read at most
150 ps more slack through the Liberty than at sign-off.

.. list-table:: Read-back on the tile of run S (tile views as the top reads them, sign-off timing of the same run)
   :header-rows: 1

   * - Views
     - Result
   * - as written
     - READ_BACK PASS: 598 LEF pins equal to the design, 596 of 596 Liberty pins at SS and FF, outputs +1.2 ps
       (setup) and +14.7 ps (hold) from sign-off at SS, -3.7 and +11.2 ps at FF, the GDS 46.332 x 159.84 um as
       the LEF
   * - the FF Liberty given as the SS view
     - READ_BACK FAIL: seven ``psum_in`` inputs read 172.8 to 233.8 ps more setup slack at SS than at sign-off
   * - the Liberty and LEF written from the tile's database before routing (``4_2_cts_repair.odb``)
     - READ_BACK PASS: the outputs' offsets move to -27.9 ps (setup) and +43.5 ps (hold) at SS, within the 150 ps
       that the offset may take, and every output stays within its limits. The timing comparison does not tell a
       view written before routing from the routed one on this tile; this is a weakness of the check, and the
       pins, outline and GDS comparisons do not depend on the routing either.

``make handoff`` on run S wrote the views of both levels from the databases that their last sign-off runs read, and
the read-back passed on both (READ_BACK PASS). At the top: 586 LEF pins equal to the design, 584 of 584 Liberty pins
at SS and FF, outputs -8.3 ps (setup) and +21.7 ps (hold) from sign-off at SS and -7.9 and +18.3 ps at FF, the GDS
981.018 x 231.12 um as the LEF. Through the top's Liberty the hold of six outputs reads 20.1 to 111.0 ps more than
at sign-off (``s_grad_ready``, ``s_act_ready``, ``m_res_last`` the most), because the timing model keeps only the
latest clock-to-output of each output; the check notes these and does not fail them. The same limit of the views
hides a hold miss of 8.2 ps at FF from tile 15 into the top, which only flat timing finds (*Timing checks across
levels*). A chip that times the block through its Liberty views is optimistic on output hold by that much. From
run T on, the views by which hold is timed give each output's earliest clock-to-output (*Integration*, section
"Views").

``make handoff`` on run U, the run that signs the design off, first failed the top's read-back (READ_BACK FAIL,
40 failures). Through the top's FF view the hold slack of all 39 ``s_axi_aclk`` outputs and of ``scan_out[8]`` read
57.7 to 59.3 ps below the offset of the other outputs (for ``s_axi_rdata[24]`` -49.6 ps through the Liberty against
+10.3 ps at sign-off), beyond the limit of -57.6 ps, while their setup read about 63 ps above it. The view had
moved the clock-to-output of these outputs 60 ps early, because the session that writes it read the constraints'
source latency of ``s_axi_aclk`` (-30 ps early, +30 ps late, the port skew) and took the spread between the early
and the late arrival for a difference between paths. The chip times that skew itself, so the view was pessimistic
on hold and optimistic on setup by 60 ps at those outputs. The views are now written without the source latency
(``scripts/top_views.tcl``). On the views written again the read-back passed at both levels (READ_BACK PASS). At
the top: 586 LEF pins equal to the design (west 324, east 131, south 129, north 0), 584 of 584 Liberty pins at SS
and FF, outputs -8.0 ps (setup) and +22.0 ps (hold) from sign-off at SS and +7.4 and -0.6 ps at FF, the GDS
981.018 x 231.12 um as the LEF. Through the FF view the setup of five outputs reads 22.9 to 65.8 ps more than at
sign-off (``s_grad_ready`` the most), because that view gives the earliest clock-to-output; the check notes these.
At the tile: 598 LEF pins, 596 of 596 Liberty pins, outputs +1.2 and +14.7 ps from sign-off at SS, +7.2 and
+0.1 ps at FF.

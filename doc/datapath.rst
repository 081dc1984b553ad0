Datapath
========

The tile (``wge_tile``) holds one column pipeline per channel of the current group (``COLUMNS`` = 4) and one FP32
chain adder per column. A column multiplies the eight E4M3 activations of one slice by the eight E5M2 gradients of
its channel, sums the products exactly and rounds once to FP32, as defined in *Numerics*. The chain adder adds that
result to the partial sum arriving on ``psum_in`` and drives ``psum_out``. All arithmetic is bit-exact to the
reference model.

Tile structure
--------------

The control inputs enter free-running input registers (``in_*``), so the tile acts one cycle after its pins. The
activation word register (``s0_word``) takes ``act_word`` on a load and otherwise shifts down by one slice in every
advancing cycle, so the current slice is always in bits 63:0 and no slice multiplexer lies in front of the
multipliers. Four valid bits (``s0_valid``) shift with it and run empty after the fourth slice, which turns the
following cycles into bubbles until the next load.

The shadow gradient block (``shadow_pair[p].entries``, four words of 64 bits) is written by ``grad_we``. Word p
holds entries 2p and 2p + 1 of all four channels. On a load with ``act_first`` each column copies its own channel
from the shadow into its active registers (``column[k].active``, eight E5M2 values), at the same edge that captures
the word. The columns read only their active registers.

Column stages
-------------

A column is ``wge_col``. Its stages are listed below with the register names of stage N in the tile hierarchy. The
valid bit of each stage is a single tile register, ``sN_valid``, shared by the four columns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registers
     - Flip-flops per column
   * - s1
     - Unpack both operands and normalise subnormal significands. Form the exact product of the normalised
       significands and the product exponent (exponent sum plus leading-one position). Collect NaN and infinity
       flags.
     - ``column[k].u_col.s1_*``
     - 115
   * - s2
     - Find the maximum E over the eight product exponents. A zero product, recognised by its zero significand,
       counts as exponent 0. The larger exponent of each pair is found first, and the four pair maxima are then
       compared side by side.
     - ``column[k].u_col.s2_*``
     - 127
   * - s3
     - Subtract each exponent from E, shift each product into a 27-bit frame whose lowest bit has weight
       2^(E-26), so bits below it are dropped. Apply the sign as a ones' complement and add a ninth row holding
       the count of negative products minus one. Reduce the nine rows to five with the three carry-save adders
       of the first level and the first adder of the second level.
     - ``column[k].u_col.s3_*``
     - 151
   * - s4
     - Reduce five rows to two with the second adder of the second level and levels three and four. Add the two
       rows with a carry in, which gives the sum, and without, which gives the sum minus one. Detect a zero sum.
     - ``column[k].u_col.s4_*``
     - 71
   * - s5
     - Take the magnitude (the sum, or the inverse of the sum minus one when negative) and count its leading
       zeros. Shift it left by 16 when the count is 16 or more, and form the FP32 exponent.
     - ``column[k].u_col.s5_*``
     - 46
   * - s6
     - Shift left by the low four bits of the count to finish the normalisation. Round to nearest even by
       choosing between the truncated and the incremented value. Select the canonical NaN, an infinity or +0
       where they apply.
     - ``column[k].u_col.s6_*``
     - 32

``COLUMN_LATENCY`` (``wge_pkg``) is 6. A slice that is in ``s0_word`` in one advancing cycle reaches the chain
adder, as the value of ``s6_result``, six advancing cycles later.

The largest sum of eight products stays below 2^30 units of the frame, so the sum needs 31 bits with its sign.
Its FP32 exponent lies between 76 and 156, so the column never overflows and never produces a subnormal. Both
rules of *Numerics* therefore need no logic in the column.

Chain adder
-----------

The chain adder is ``wge_fp32_add``, the same module as the adders of the read-modify-write unit. Operand a is the
partial sum and enters stage c1 without a register. Operand b is the column result. The sum leaves the c3
register, which drives ``psum_out`` directly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Registers
     - Flip-flops per column
   * - c1
     - Classify both operands, order them by magnitude (a 31-bit compare), form the exponent difference and clamp
       it to 26.
     - ``column[k].u_chain.c1_*``
     - 68
   * - c2
     - Align the smaller significand with guard, round and sticky bits and add or subtract it.
     - ``column[k].u_chain.c2_*``
     - 42
   * - c3
     - Normalise and round. A result with three or more leading zeros is exact and only shifted. Every other
       result is rounded from the top three positions.
     - ``column[k].u_chain.c3_*``
     - 32

``CHAIN_LATENCY`` is 3. The partial sum leaves the c3 register of the western tile and enters the c1 logic of the
eastern tile without a further register, so the hop between neighbours is part of stage c1 and costs no cycle of its
own. Stage c1 is therefore kept short. The pin arrival of about 190 ps after the clock edge covers the western
tile's clock-to-output and the wire, and the remaining logic of c1 is the magnitude compare and the operand select.

The chain valid bits are ``c1_valid``, ``c2_valid`` and ``c3_valid`` (which drives ``psum_out_valid``). ``c1_valid``
is loaded with ``psum_in_valid`` and ``s6_valid``. An immediate assertion in ``wge_tile`` fails when ``s6_valid`` is
high in an advancing cycle outside reset while ``psum_in_valid`` is low.

Latency at the pins
-------------------

Cycle C is the cycle in which ``act_load`` and ``adv`` are high at the pins. Without stalls the events for slice j
(0 to 3) of that word are as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``act_word`` sampled
     - C + 1 (captured at its end)
   * - slice j in ``s0_word``
     - C + 2 + j
   * - slice j at the chain adder, ``psum_in`` for it must be presented
     - C + 2 + j + ``COLUMN_LATENCY`` = C + 8 + j
   * - ``psum_out`` and ``psum_out_valid`` for slice j
     - C + 2 + j + ``COLUMN_LATENCY`` + ``CHAIN_LATENCY`` = C + 11 + j

Every cycle with ``adv`` low at the pins after cycle C delays all later events of the table by one cycle, in every
tile alike. The write of a gradient word presented with ``grad_we`` in cycle G takes effect at the end of cycle G + 1.

Duplicated registers
--------------------

Three kinds of register fan out across the tile and are held in several copies. Every copy is an ordinary flip-flop
that takes part in scan, and carries ``(* keep *)`` on its declaration and its ``always_ff`` block so that synthesis
does not merge the copies.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Loads
   * - ``in_adv_control``, ``column[k].in_adv``
     - 5 (control and one per column)
     - Clock-gate enables of the control group, of the six stages of column k and of its chain adder
   * - ``column[k].in_swap``
     - 4 (one per column)
     - Clock-gate enable of the active registers of column k
   * - ``column[k].u_col.s2_max_exponent_low``, ``..._high``
     - 2 per column
     - Alignment of entries 0 to 3 and of entries 4 to 7 in stage s3

Clock gates
-----------

Every clock gate is a ``wge_icg`` with ``scan_en`` as its test enable. The registered adv enables are ORed with the
local reset ``in_reset``, so a reset reaches the valid bits while the tile is stalled.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - ``u_icg_control``
     - ``in_adv_control`` or ``in_reset``
     - ``s0_word``, ``s0_valid``, ``s1_valid`` to ``s6_valid``, ``c1_valid`` to ``c3_valid``
   * - ``column[k].u_col.gate[N].u_icg`` (N = 1 to 6)
     - ``column[k].in_adv`` or ``in_reset``
     - stage sN of column k
   * - ``column[k].u_icg_chain``
     - ``column[k].in_adv`` or ``in_reset``
     - stages c1 to c3 of chain adder k
   * - ``column[k].u_icg_active``
     - ``column[k].in_swap``
     - ``column[k].active``
   * - ``shadow_pair[p].u_icg``
     - ``in_grad_write`` and ``in_grad_addr`` = p
     - ``shadow_pair[p].entries``

The input registers (``in_*``) run on the free clock. The tile holds 37 clock gates.

Reset
-----

``rst_n`` is registered as ``in_reset`` (active high). While ``in_reset`` is high, every clock gate of the pipeline
is open and the valid bits (``s0_valid``, ``s1_valid`` to ``s6_valid``, ``c1_valid`` to ``c3_valid``) clear at the
next edge, whatever ``adv`` is. ``rst_n`` low in pin cycle C therefore clears the valid bits at the end of C + 1, and
``psum_out_valid`` is low from C + 2. One cycle of ``rst_n`` low empties the tile. The datapath registers, the word
register and the gradient registers have no reset. Their contents are undefined until written, and no valid bit
marks them meanwhile. Strobes are not masked during reset, so the top must hold ``act_load`` and ``grad_we`` low
while it resets the tile.

Register names for stage checks
-------------------------------

The stage-balance check groups flip-flops by the RTL register name in the tile hierarchy (``column[2].u_col.s3_row``
and so on). The pipeline stages are s1 to s6 and c1 to c3, with the patterns in the tables above plus the shared
valid bit ``sN_valid`` or ``cN_valid`` of each stage. ``s0_*`` and ``in_*`` are port registers, and
``shadow_pair[*].entries`` and ``column[*].active`` are storage, so none of them is a pipeline stage.

The last register of a column (``s6_result``) and of a chain adder (``c3_sum``) drive module outputs. A synthesis
flow that names flip-flops after the wire they drive can therefore name them after the port (``result``, ``sum``,
``psum_out``) or after another alias of the same net. The flip-flops must carry the RTL register name for these
patterns to hold.

Stage timing
------------

The stages are cut by their timing in the placed tile rather than by logic depth. The flow's ABC script maps each
stage against a 650 ps target without wires and downsizes gates off the critical path until that target is met, so
a stage with little logic comes out short, and a stage with a long wire comes out long by the wire. The current
slice runs from ``s0_word`` in the shared band to the multipliers of all four columns, so s1 ends with the product
exponents and s2 holds the whole exponent maximum. A copy of the slice register in each column would remove that
wire and leave s1 far shorter than the other stages, so the slice is held once.

The figures below come from the placed tile with wires estimated from placement and ideal clocks
(``make tile-dplace TILE_THREADS=4``, then ``make stage-balance BALANCE_DB=build/wge_tile/3_2_dplace.odb
BALANCE_SPEF=placement BALANCE_CLOCKS=ideal BALANCE_REPORT=build/stage_balance_placed.txt``). Data path is the
arrival at the D pin of the worst path of the stage, counted from the launching clock pin. For c1 it counts from
the clock, so it holds the 190 ps pin arrival of ``psum_in``. In s1 the inverter behind ``s0_word[45]`` and the
first gate in column 3, which drives 24.8 fF, take 149.7 ps of the 775.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Data path (ps)
     - Worst path
   * - s1
     - 775.7
     - ``s0_word[45]`` to ``column[3].u_col.s1_exponent``
   * - s2
     - 702.3
     - ``column[1].u_col.s1_significand`` to ``s2_max_exponent_high``
   * - s3
     - 716.8
     - ``column[2].u_col.s2_max_exponent_low`` to ``s3_row``
   * - s4
     - 741.4
     - ``column[1].u_col.s3_row`` to ``s4_zero``
   * - s5
     - 691.1
     - ``column[0].u_col.s4_total[30]`` to ``s5_exponent``
   * - s6
     - 693.8
     - ``column[1].u_col.s5_fine_shift`` to ``s6_result``
   * - c1
     - 719.6
     - ``psum_in[122]`` to ``column[3].u_chain.c1_shift``
   * - c2
     - 745.5
     - ``column[2].u_chain.c1_shift`` to ``c2_total``
   * - c3
     - 703.3
     - ``column[2].u_chain.c2_total`` to ``c3_sum``

The nine stages lie within 84.7 ps of each other, against the 130 ps allowed after routing. The placed tile holds
30,118 cells, of which 3,596 are flip-flops and 3.5 % are SLVT, and its setup WNS at SS is +4.9 ps, set by the
output budget of ``psum_out``. A change anywhere in the column moves single stages by some tens of ps through
mapping and placement, so the spread must be measured again after routing.

The stage figures depend on the delay-oriented ABC script. With Yosys's default ABC script for Liberty mapping the
carry trees come out as ripple chains, and the adder stages no longer fit the period at SS.

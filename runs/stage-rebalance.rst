Stage rebalance of the column
=============================

The stage-balance check on the routed tile of 3a23545 (``make stage-balance``, on the sign-off run's layout and SPEF)
missed the 130 ps limit::

   spread 225.4 ps (slowest 775.8, fastest 550.4), limit 130 ps, 3564 flip-flops
   FAIL: spread 225.4 ps exceeds 130 ps

s2 (exponent maximum of pairs already compared in s1), s4 and s6 were short, and s1 and s5 long. Placement alone
showed the same picture (221.1 ps), so the fix was judged at placement. The column's work was moved between
stages without changing ``COLUMN_LATENCY``, the tile's pins or its behaviour at the pins:

- s1 ends with the eight product exponents, and s2 holds the whole exponent maximum. Zero products are found in s2
  by their zero significand, so the multiplier no longer zeroes their exponent.
- The second carry-save adder of level 2 moved from s3 into s4, so ``s3_row`` holds five rows. The ninth row holds
  the count of negative products minus one, so a single carry-save tree gives the sum minus one and the
  carry-propagate adders give both sums from shared operands. The zero-sum test moved from s5 into s4.
- s5 shifts by 16 or not at all and forms the exponent, and s6 does the remaining shift of 0 to 15 before rounding.

A copy of the activation slice register in each column was also tried. It cut s1 to 591.6 ps and widened the spread
to 160.6 ps, so the slice stays one register.

.. list-table:: Data path of each stage at placement, SS, ideal clocks (ps)
   :header-rows: 1

   * - RTL
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - c1
     - c2
     - c3
     - Spread
   * - 3a23545
     - 753.5
     - 545.4
     - 707.5
     - 622.4
     - 766.5
     - 583.8
     - 715.5
     - 716.6
     - 729.4
     - 221.1
   * - rebalanced
     - 775.7
     - 702.3
     - 716.8
     - 741.4
     - 691.1
     - 693.8
     - 719.6
     - 745.5
     - 703.3
     - 84.7

Both rows come from ``make tile-dplace TILE_THREADS=4`` and ``make stage-balance
BALANCE_DB=build/wge_tile/3_2_dplace.odb BALANCE_SPEF=placement BALANCE_CLOCKS=ideal`` (report
``runs/timing/stage_balance_placed.txt`` for the second). The rebalanced tile holds 30,118 cells (29,785 before),
3,596 flip-flops and 3.5% SLVT; its setup WNS at SS is +4.9 ps (+10.7 before), set by the ``psum_out`` output budget,
and its die is 46.332 x 159.840 um, because the outline follows the cell area. The bench passes at both levels
(``signoff run --only design,bench``), and the old and new column were simulated side by side for two million
random cycles, subnormals, tied exponents and stalls included, with no difference.

Not run on the rebalanced RTL: the clock tree, routing and the routed stage-balance check, gate-level simulation,
equivalence and the layout checks. Single stages moved by 30 to 70 ps between placement runs of small RTL changes,
so the routed spread must be measured before the miss is closed.

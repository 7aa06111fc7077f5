R01: first synthesis and the fine tap count
===========================================

Every level was synthesized at the slow corner with RVT, LVT and SLVT cells, leakage weighted,
registers kept, and ``FINE_TAPS`` at 30, to count cells before the floorplan was sized.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Registers
     - Timing at 0.937 ns
   * - ``pair_slice``
     - 22,000
     - 48,907
     - 3,653
     - 36 ps short (coefficient words into the coarse sum, coarse update)
   * - ``far_echo``
     - 19,000
     - 33,238
     - 2,905
     - met
   * - ``echo_canceller`` (own cells)
     - 10,000
     - 11,258
     - 2,431
     - met

The slice is about twice its estimate. Most of it is the update logic (about 30,600 cells): every
cycle each slice rewrites ten 64-bit words, and each tap needs its own error-times-regressor term,
dither, shift, add and saturation. The meter's 32 accumulators are most of the top's excess.

The coarse update was moved two edges ahead of its word (the plan's coarse delay now allows
L' + 8 cycles) and the filter trees were rebalanced, after which the slice met 897 ps at synthesis
with 44,901 cells (commit ba694c4).

Fine tap count
--------------

The plan sets ``FINE_TAPS`` after the first synthesis to bring the placed total nearest 117,000.
Five fine taps and one macro come to about 1,800 cells a slice, so the placed totals are about:

.. list-table::
   :header-rows: 1

   * - ``FINE_TAPS``
     - Slice macros
     - Placed total (4 slices, far echo, top)
   * - 25
     - 9
     - about 245,000
   * - 30
     - 10
     - about 253,000
   * - 40
     - 12
     - about 268,000

Every value is far above the estimate; 25 is the nearest, so ``FINE_TAPS`` is set to 25
(commit c92c0f6). The block then has 48 macros. The requirements call cell counts estimates, and
no logic was cut to reach a size.

R26 and R27: the first release run of 1.1, and the late change mended after it
==============================================================================

R26 is one ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 702aa94,
with an empty build folder, beside the locked limits, started at 18:41. While its layouts were
built, the clone was moved forward to 0065c2a, whose only change is ``runs/signoff.csv``: the
figures that the sign-off command wrote, with ``--record`` in runs of its own, from layouts of
the same content built in another clone. No layout step reads that file. The base revision's
levels therefore were judged with the release bars against the new record.

Release 1.1 is not signed off by R26. The record file lacked one figure, ``logic_power_mw``, the
new goal's figure, which the recording runs had not measured (their checks were bench, size,
placement, routing, power, slack, constraints and exceptions; the goal's figure comes from the
goals check). Both partitions' record checks failed on that missing row alone. The row was
then recorded for the base levels (commit 452cdd4) and pulled into the clone at 20:17, while
the tops were judged, so the top's record check passed; that pull also brought the late
change's two script fixes and documents, none of which the built layouts had used. The base top
failed DRC and the static drop on its smaller floorplan, and the late-change revision failed on
two faults of its script that R26 found, mended after it (R27).

Base revision
-------------

.. list-table:: R26, base revision, sign-off with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Failed
   * - ``pair_slice``
     - FAIL
     - 28
     - record (the missing ``logic_power_mw`` row alone)
   * - ``far_echo``
     - FAIL
     - 28
     - record (the missing ``logic_power_mw`` row alone)
   * - ``echo_canceller``
     - FAIL
     - 27
     - drc (power grid shapes on M6, V5 and V6 at the slices' new edges), ir (two of the
       configured feed points no longer lie on a supply wire of the smaller die), levels (the
       partitions' runs say FAIL); record passed, with the goal's figure recorded
   * - ``echo_canceller-eco``
     - FAIL
     - 
     - slack (the revision's slice), and the checks that the base top failed

.. list-table:: R26 figures against release 1.0 (R22)
   :header-rows: 1

   * - Figure
     - ``pair_slice`` 1.0
     - ``pair_slice`` 1.1
     - ``far_echo`` 1.0
     - ``far_echo`` 1.1
     - ``echo_canceller`` 1.0
     - ``echo_canceller`` 1.1
   * - Logic power (mW), goal 19.36 / 15.00 / 5.20
     - 21.52
     - 18.92
     - 16.66
     - 14.88
     - 5.78
     - 3.38
   * - Setup at SS (ps)
     - +15.3
     - +19.8
     - +31.9
     - +11.1
     - +69.0
     - +24.6
   * - Hold at FF (ps)
     - +20.5
     - +13.4
     - +18.1
     - +8.5
     - +26.0
     - +8.7
   * - Cell area (um2)
     - 6,524
     - 6,202
     - 5,107
     - 4,800
     - 2,631
     - 2,440
   * - Die (um2)
     - 15,376
     - 14,909
     - 13,641
     - 13,099
     - 112,021
     - 109,792
   * - Synthesized cells
     - 42,827
     - 41,914
     - 33,435
     - 32,955
     - 11,522
     - 11,234

Late change
-----------

R26's late-change slice failed setup by 43.1 ps, on paths from the ADC sample register into
``rx_data``: the full-scale decode of the change hung on the sample register's outputs, whose
wires then slowed the existing paths (159 ps of slew on ``sample[0]``). The base slice had given
its slack beyond 5 ps to power. The change's script now reads every base register through a
buffer of its own beside it. R27 is a whole sign-off of the revised slice so built, on the same
base layout in another clone (not with the release bars): setup then met at +19.8 ps, the base
slice's figure, and the frozen table, the equivalence of its netlists, LVS, crossings and the
corners passed. The electrical check still failed, in R26 and R27 alike, on the slew at two
inputs of the decode's last gate (``eco80480``, 0.389 ns against 0.32 ns at SS in R27): the
script places the change's new gates at the middle of the cells that each reaches, and the
five-input gates of the decode then drive long wires to it. The script sizes nothing and
buffers nothing, so this is open.

The equivalence of the revision's reference netlist with the patched RTL ended undecided at its
30 minute budget, in R26 as in the trials. Its first attempt in R25 had found a real difference,
a coarse update gated with the wrong polarity, which the script now reads from the gate's
function. What stays undecided are six bits of a 77-input cone (about 4,800 gates) in the
patched RTL, which the check pairs with nothing. The same check with the base synthesis's
hints in place of the patched synthesis's was also run (R27) and ended undecided too, after 1,623 s of searching for a relation between the registers.

The top's failures come from its smaller floorplan, not from the power work. The slices now
stand at x = 6.05 and 174.53 um and the rows at y = 6.48 and 108.00 um, and where the top's
M6 and M7 supply straps meet the slices' edges the grid's vias and bends break the deck's
spacing and width rules (1 bend, 4 spacings and 2 widths on M6, 84 V5 and 364 V6 spacings, all
near y = 155 um). The power sources of the top's sign-off configuration were placed for the
1.0 die, and two of them now miss the supply wires. Both need the top's floorplan and the
sources to follow the new outline, which the next run must show.

The own checks that read no sign-off passed in the same run: flat timing of the base hierarchy
(+6.4 ps setup, +9.6 ps hold), scan shift through every chain, and the four-state reset check.

What was not run
----------------

``make handoff`` did not run on R26. The late-change revision's own sign-off in R26 reflects the
script before R27's fixes, and no release run has judged it since.

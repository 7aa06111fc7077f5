R20 and R21: one clean make signoff of both revisions, and a release-bar run of the far-echo partition
======================================================================================================

R20 is one ``make signoff THREADS=4`` in a fresh clone of commit fd729b9, with an empty build
folder, on the 15-core machine. It built every level of both revisions from the RTL, ran the
sign-off command on each in a whole run, and then the project's own checks. Every level gave
SIGNOFF PASS and every own check passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       equivalence, views and top
     - 04:06
     - 17 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads each
     - 04:23
     - 41 min
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each
     - 05:04
     - 65 min
   * - Own checks
     - 06:09
     - 71 min

A first clean attempt, on commit 49fa44c, stopped before sign-off: the revision's top checked
for the revised slice's abstract before the step that writes it, a file that the
stage-by-stage build had always had in place. The target now writes the views first (commit
ccbf5d9), and every layout of that attempt was equal to R20's. A second start, on ccbf5d9, was
stopped within a minute so that each sign-off phase would share the machine's cores between its
runs (commit fd729b9).

Repeatability
-------------

Every DEF, netlist, SPEF and timing view that R20 built is byte for byte equal to the file that
the stage-by-stage builds gave and that R12, R16, R18 and R19 judged: both partitions, the
top, the late-change slice, its reference netlist and its top. The GDS files differ only in
the date stamps of their library and structure records. A layout-only clean build of commit
7e57d90 at the start of the session had shown the same for the partitions. Every figure below
therefore equals its earlier run's, and nothing moved beyond the record tolerance.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Static drop
     - DRC
     - Outline (um2)
     - Mutants, all / control
   * - ``pair_slice``
     - PASS
     - +15.3
     - +20.5
     - 0.94%
     - 0
     - 15,376
     - 93.3% / 95%
   * - ``far_echo``
     - PASS
     - +31.9
     - +18.1
     - 0.60%
     - 0
     - 13,641
     - 93.3% / 70%
   * - ``echo_canceller``
     - PASS
     - +69.0
     - +26.0
     - 0.84%
     - 0
     - 112,021
     - 100% / 90%
   * - ``pair_slice-eco``
     - PASS
     - +16.0
     - +20.5
     - 0.94%
     - 0
     - 15,376
     - 93.3% / 95%
   * - ``echo_canceller-eco``
     - PASS
     - +68.9
     - +26.0
     - 0.84%
     - 0
     - 112,021
     - 100% / 90%

Setup is at SS and hold at FF, in the functional mode. The drops are estimates, since the
memories' power rests on their typical views. Each DRC ran on its sample of windows (36 of 170,
36 of 153, 234 of 1,166). The late-change slice has 34 cells added and none moved, and the
late-change top's frozen check found no change in the top's own layout (``top_layout_changes``
0). The verdict lines of every run are below. The excerpts in ``runs/signoff/`` were R20's when
this record was written; they now hold the release run R22's, whose figures are equal.

::

  SIGNOFF PASS pair_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS far_echo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pair_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS echo_canceller: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS echo_canceller-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had no reference to compare in the clone's folder and was not applicable there.
The same commit's locked limit files pass the lock check in the working checkout, and CI runs
that check on every commit.

Own checks
----------

Every own check passed in the same run (reports in ``runs/signoff/``, now R22's, which read the
same apart from their first line):

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Late-change revision
   * - Flat timing of the whole hierarchy, func setup at SS / hold at FF
     - +20.1 / +17.9 ps
     - +19.6 / +17.9 ps
   * - Scan shift through every chain of the final netlists
     - 16 chains, 0 failures
     - 16 chains, 0 failures
   * - Static drop, top and worst partition (estimate)
     - 0.84% + 0.94% = 1.78% of 3%
     - 0.84% + 0.94% = 1.78% of 3%
   * - Four-state reset check of the RTL
     - pass
     - (the same RTL outside the slice)
   * - Supply wires and vias of the late-change slice against the base
     -
     - 39,500 shapes a side, 0 differences
   * - SLVT share, utilization, channels, routing layers
     - pass (top 8.6% SLVT)
     - pass

The whole ``make signoff`` took 194 minutes of wall time.

R21: release bars
-----------------

R21 ran ``signoff run --release`` on ``far_echo`` alone, on the layout that R20 judged (its
inputs are unchanged from commit 49fa44c to fd729b9), to learn the release bars before the
release run of both revisions. It gave SIGNOFF PASS with 29 checks, the mutants at 93.3% of
all and 70% of control, as in R20. The other levels have not been run with the release bars.

Not run
-------

The release run of every level of both revisions (``make signoff SIGNOFF_FLAGS=--release``)
was not part of this session; it ran later as R22 (:doc:`r22-release`). The DRC windows outside each level's sample are unchecked.

R22 and R23: the release run of both revisions, and further DRC draws
=====================================================================

R22 is one ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
6671ccc, with an empty build folder, on the 15-core machine. It built every level of both
revisions from the RTL, ran the sign-off command with its release bars on each level in a whole
run, and then the project's own checks. Every level gave SIGNOFF PASS under the release bars, and
every own check passed. The make command ended with status 0 and the line ``signoff: every
level and own check passed``. Commit 6671ccc is release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       equivalence, views and top
     - 07:38
     - 17 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads each
     - 07:55
     - 40 min
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each
     - 08:34
     - 55 min
   * - Own checks
     - 09:29
     - 72 min

The whole ``make signoff`` took 183 minutes of wall time. The clone lay beside the locked limits'
reference, so the lock check ran at every level and passed; in R20 it had nothing to compare.

Repeatability
-------------

Every DEF, netlist, parasitic file, timing view and abstract that R22 built (39 files, from
synthesis to the final views of all five layouts) is byte for byte equal to R20's, except the
three partitions' and top's ``views.sdc``, a one-line wrapper that sources the level's constraints
by the checkout's absolute path. The five GDS files hold the same records as R20's once the dates
in their library and structure headers are set aside. Every figure below therefore equals R20's
within the record tolerance; the late-change top's static drop reads 0.841% against 0.84%.

Sign-off with the release bars
------------------------------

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
0). Each report gives ``release`` true and lists no check as not run. The verdict lines, from
``runs/signoff/``:

::

  SIGNOFF PASS pair_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS far_echo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pair_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS echo_canceller-eco: 31 passed; not applicable: antenna, rebuilt, faults

The checks that were not applicable had nothing to judge: a base level freezes nothing, the kit
has no antenna rules, no committed view is listed for rebuilding, a partition has no levels
below it, and the project lists no faults of its own.

Own checks
----------

Every own check passed in the same run (reports in ``runs/signoff/``):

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

Hand-off views
--------------

``make handoff`` in the same checkout, after the run, took 1.3 minutes. Both manifests read
status PASS, commit 6671ccc on a clean tree, 36 files of three levels each, with no problem and
no file left unchecked (``runs/signoff/handoff.txt``).

R23: further DRC draws on the release layouts
----------------------------------------------

R23 ran the sign-off command's DRC alone (``--only drc --seed N``, each draw with its own output
folder) on the layouts that R22 judged, in R22's checkout, after the release run. Each draw is
another random sample of the same number of windows. The earlier ``--seed 2`` draws of the two
partitions (R20's session) were on layouts equal to R22's; the top's earlier ``--seed 2`` draw
was on a layout from before its pins were placed by pair, and is replaced by the one below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Violations
     - Took
   * - ``echo_canceller``
     - seed 2
     - 234 of 1,166
     - 0, PASS
     - 2,619 s on 8 threads
   * - ``echo_canceller``
     - seed 3
     - 234 of 1,166
     - 0, PASS
     - 3,799 s on 5 threads
   * - ``pair_slice``
     - seed 3
     - 36 of 170
     - 0, PASS
     - 787 s on 4 threads
   * - ``pair_slice``
     - seed 4
     - 36 of 170
     - 0, PASS
     - 885 s on 4 threads
   * - ``far_echo``
     - seed 3
     - 36 of 153
     - 0, PASS
     - 682 s on 4 threads
   * - ``far_echo``
     - seed 4
     - 36 of 153
     - 0, PASS
     - 704 s on 4 threads
   * - ``pair_slice-eco``
     - seed 2
     - 36 of 170
     - 0, PASS
     - 883 s on 4 threads
   * - ``echo_canceller-eco``
     - seed 2
     - 234 of 1,166
     - 0, PASS
     - 3,552 s on 6 threads

With the release run's own draw, the top of each revision has now been checked in two or three
draws, and each partition in four (the late-change slice in two). Draws can overlap, and the
command does not report how many distinct windows they covered together, so the union is not
stated here; the windows that no draw took stay unchecked. Each draw also checked that no wire,
via, pin or cell of the database is missing from the GDS.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 6d16494 (R22's and R23's records on top of 6671ccc, which
change no design, constraint or flow file), with an empty HOME and a bare environment, passed in
14 minutes.

Not run
-------

The full set of DRC windows has not been run at any level: each DRC ran on its samples.

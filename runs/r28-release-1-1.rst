R28 and R29: the release runs of 1.1
====================================

Between R26 and these runs four faults were mended, each from what R26 and R27 showed:

.. list-table::
   :header-rows: 1

   * - Fault in R26 or R27
     - Cause
     - Fix
     - Commit
   * - The base top broke the deck's M6 bend, M6 spacing and width, V5 and V6 spacing rules
       (455 markers near y = 155 um)
     - The top's grid lays a pair of M6 straps across each partition's middle, joined to its
       M5 pins and to the M7 straps. On the smaller die the north slices' middle fell on a
       grid M6 strap of the other net, so the pair overlapped it.
     - Each pair goes into the free gap between the grid's M6 straps nearest the partition's
       middle, a strap width clear of each (0.7 to 2.0 um off the middle).
     - 89d5a00
   * - The top's static drop check could not run: two feed points lay on no supply wire
     - The feed points of the sign-off configuration were written for 1.0's die.
     - Written again by ``scripts/power_sources.py`` from the new floorplan; the own check
       ``power-sources`` now rewrites them from each build and fails if they differ from the
       committed file (it failed on 1.0's points against the new floorplan).
     - 89d5a00, e9a9684
   * - The late change broke the slew limit at two inputs of the decode's last gate
       (0.389 ns against 0.32 ns at SS, R27)
     - The script placed the copied gates at the middle of the cells that they reach, and sized
       nothing: two five-input gates beside the sample register drove a wire of about 100 um.
     - Slew, capacitance and fanout repair on the new cells' nets alone, with every base cell
       and net held by the don't-touch flag: the two gates resized, two buffers added (50 cells
       added or moved in all, of 200 allowed).
     - ea8f84c
   * - The late change's two equivalence checks ended undecided at 30 minutes
     - The revision keeps the base synthesis's form of the coarse error's scaled product,
       which the patched synthesis built otherwise; the patched synthesis's stages alone gave
       the search no stepping stone for it.
     - The jobs take both syntheses' middle netlists as hints (``tools/merge_hints.py``) and
       60 minutes.
     - 73ea877, d822732

The record file was written again for the late-change slice and both tops, in recording runs of
the sign-off command on layouts of 89d5a00 built in the main checkout (5923058). The build
also gained an order: the top's floorplan makes the partitions' views ahead of the top's
synthesis (8246834), since a build that held older views had synthesized the top on those.

R28: the release run of 5923058, stopped
----------------------------------------

R28 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of 5923058 with an
empty build folder, started at 22:41. Its three partitions gave SIGNOFF PASS with the release
bars, every figure equal to the record file's. The reference netlist's equivalence with the
patched RTL passed. The final netlist's ended undecided at its 30 minute budget, while the three
partitions' sign-off runs shared the machine with it: the two hint files named the same middle
netlists, so the checker refused both ladders, and the search without them needed more than
the budget under that load (991 s on a quieter machine earlier that evening). The job was
mended (d822732), and R28 was stopped at 23:59, during the tops' sign-off, so that one run of
the mended commit could prove the release.

R29: the release run of daea28b
-------------------------------

R29 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of daea28b with an
empty build folder, beside the locked limits, started at 23:59.

Every level of both revisions gave SIGNOFF PASS with the release bars, the logic power goals
among them, and every own check passed. The make command ended with status 0 and the line
``signoff: every level and own check passed``. ``make handoff`` then passed in the same
checkout. Commit daea28b is release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       reference netlist, views and top
     - 23:59
     - 17 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads
       each, with the late change's two equivalence checks beside them
     - 00:17
     - 38 min (equivalence: reference netlist 15 min, final netlist 21 min)
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each,
       with the own checks that read no sign-off beside them
     - 00:55
     - 48 min
   * - Own checks that read the sign-off runs
     - 01:57
     - 1 (the layout checks beside the tops ended at 01:56) min

The whole ``make signoff`` took 118 minutes of wall time.

Repeatability
-------------

The final DEF, netlist and parasitics of every layout that R29 built are byte for byte those of
R28 and of the main checkout's build of 89d5a00 on which the record file was written. R29's
record check therefore found every recorded figure equal to the file's, at every level.

Sign-off with the release bars
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Logic power (mW), goal
     - Static drop
     - DRC windows
   * - ``pair_slice``
     - PASS, 29 checks
     - +19.8
     - +13.4
     - 18.92, at most 19.36
     - 0.61%
     - 36 of 160, clean
   * - ``far_echo``
     - PASS, 29 checks
     - +11.1
     - +8.5
     - 14.88, at most 15.00
     - 0.60%
     - 36 of 136, clean
   * - ``echo_canceller``
     - PASS, 30 checks
     - +15.6
     - +11.5
     - 3.39, at most 5.20
     - 0.98%
     - 223 of 1,113, clean
   * - ``pair_slice-eco``
     - PASS, 30 checks
     - +19.8
     - +13.4
     - 18.97, at most 19.36
     - 0.61%
     - 36 of 160, clean
   * - ``echo_canceller-eco``
     - PASS, 31 checks
     - +15.6
     - +11.5
     - 3.39, at most 5.20
     - 0.99%
     - 223 of 1,113, clean

The mutants' bars passed at every level: the slices 28 of 30 and 18 of 20 of the control
mutants, the far-echo partition 29 of 30 and 15 of 20, both tops 28 of 30 and 16 of 20. The
tops' survivors 3 and 11, which the checks before the layouts had not drawn, are listed in the
verification guide and not argued.

The late-change slice adds 50 cells and moves none (at most 200), and its frozen table, grid and
equivalence checks pass. The top's feed points are those that ``scripts/power_sources.py``
writes from the new floorplan, and the centre straps stand 0.7 to 2.0 um off the partitions'
middles.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - Flat timing of the hierarchy, setup at SS / hold at FF, functional mode
     - +6.4 / +9.6 ps
     - +6.4 / +9.6 ps
   * - Scan shift through every chain of the final netlists
     - 16 chains, 0 failures
     - 16 chains, 0 failures
   * - Four-state reset check of the RTL
     - pass
     - (the same RTL outside the slice)
   * - Equivalence with the patched RTL: reference netlist, final netlist
     -
     - equivalent, equivalent
   * - Supply wires and vias of the late-change slice against the base
     -
     - 0 differences
   * - The top's feed points against the built floorplan
     - equal
     - (the same file)
   * - SLVT share, utilization, channels, routing layers, static drop shares
     - pass (SLVT slice 5.6%, far echo 13.0%, top 0.1%; top and slice drop 0.98% + 0.61% = 1.59% of 3%)
     - pass

Excerpts of the sign-off logs and own-check reports are in ``runs/signoff/``, and the
equivalence checks' verdict lines in ``tools/logs/eco_equivalence_r29.txt``.

Hand-off
--------

``make handoff`` in the same checkout, after the run, took 17 minutes. Both manifests
read every file that they list against the sign-off runs, and the plain constraints of each
level and mode read alone in a timing session with every port constrained
(``runs/signoff/handoff.txt``).

R36: the release run of 1.3
===========================

Release 1.3 carries the mends of the top's two clock-domain handshakes (R35) in both revisions.
R36 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of 6a996dd with an
empty build folder, beside the locked limits, followed by ``make handoff`` in the same checkout.
Commit 6a996dd differs from the layouts of R35 (3ade5a8) only in documents, run records and the
record file, whose late-change top row it renews with that top's power, measured after a power
run of the late-change slice gave the top the slice's report.

Every level of both revisions gave SIGNOFF PASS with the release bars, the logic power goals
among them, and every own check passed, the handshake timing check included. The make command
ended with status 0 and the line ``signoff: every level and own check passed``. ``make handoff``
then passed in the same checkout. Commit 6a996dd is release 1.3.

No ECO on a routed database and no metal-only change was needed: the top was laid out by a new
run of the unchanged flow from its new netlist, and the partitions' layouts did not change. No
ECO or metal-change script was written for this release, so none stays in the tree.

.. list-table::
   :header-rows: 1

   * - Step of R36
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       reference netlist, views and top
     - 16:17
     - 10 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads
       each, with the late change's two equivalence checks beside them
     - 16:27
     - 23 min (equivalence: reference netlist 7 min, final netlist 12 min, both begun at 16:27)
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each,
       with the own checks that read no sign-off beside them
     - 16:50
     - 26 min
   * - Own checks that read the sign-off runs
     - 17:16
     - 8 min
   * - ``make handoff``
     - 17:28
     - 9 min

The whole ``make signoff`` took 67 minutes of wall time. A CI run of ``.ci/run`` on a clone of
the same commit ran beside its first 22 minutes.

Repeatability
-------------

The final DEF and netlist of every layout that R36 built are byte for byte those that the
working build made from the same design files on the same day, on which the record file's top
rows were written, and the partitions' are those of release 1.2 (R34). Each run's record check
found every recorded figure within its bound, at every level.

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
     - PASS, 30 checks
     - +12.0
     - +12.7
     - 18.87, at most 19.36
     - 0.65%
     - 36 of 160, clean
   * - ``far_echo``
     - PASS, 30 checks
     - +29.9
     - +11.5
     - 14.73, at most 15.00
     - 0.66%
     - 36 of 136, clean
   * - ``echo_canceller``
     - PASS, 30 checks
     - +2.0
     - +10.2
     - 3.34, at most 5.20
     - 1.00%
     - 223 of 1,113, clean
   * - ``pair_slice-eco``
     - PASS, 30 checks
     - +12.0
     - +12.7
     - 18.90, at most 19.36
     - 0.65%
     - 36 of 160, clean
   * - ``echo_canceller-eco``
     - PASS, 31 checks
     - +2.0
     - +10.2
     - 3.34, at most 5.20
     - 1.01%
     - 223 of 1,113, clean

The top has 11,275 synthesized cells (1.2: 11,228), 18,548 placed cells with its 190 spares and
10 ties, a cell area of 2,379 um2 and a clock slew of 33.4 ps at most at its registers. Its
port skew is 10.0 ps at SS against a bound of 46.9 ps.

The mutants' bars passed at every level. The partitions' survivors are R34's. Both tops caught
29 of 30 and 17 of 20, with survivors 12, 97, 98 and 102: 97, 98 and 102 are the changes argued
under those numbers in the verification guide, and 12 is the change argued there as
``echo_canceller`` 11 (``read_request`` of the far-echo partition's pair 1 stuck at 1), under a
new number in the mended top's draw. The planted faults of the slice
(``sum_gate_late``) and of the far-echo partition (``capture_test_mode``) failed their tests, as
the ``faults`` check requires.

The late-change slice adds 48 cells and moves none (at most 200), and its frozen table, grid and
equivalence checks pass. The late-change top's frozen check finds no change to the base top's
layout. Both equivalence checks of the late change with the patched RTL ended equivalent
(``tools/logs/eco_equivalence_r36.txt``).

Worst paths
-----------

The partitions' worst paths are those of release 1.2, given in
:doc:`r33-release-1-2`, since their layouts are the same. The top's, from the sign-off run's own
timing reports (mode ``func``, setup at SS, hold at FF), and the flat timing's from the own
check's report, are these. Clock arrivals count from ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Level, check
     - Slack
     - From, to
     - What dominates
   * - ``echo_canceller``, setup
     - +2.0 ps
     - ``u_settings_transfer.core_settings[165]`` (a ``COEF_DATA`` bit) to port
       ``cfg_coef_data[6]`` of ``u_slice_a``
     - The launch flop stands behind the settings gate, and its clock arrives at 530 ps through
       twelve cells, the gate among them, since the top's tree is balanced to the partitions'
       internal latency; the
       slice's clock pin is reached at 174 ps. The register sits at (183.3, 103.9) um in the
       middle channel, near the left edges of slices B and D, and slice A's configuration pins
       are on its own left edge at x = 6.0 um, about 250 um of Manhattan wire away: an inverter
       and eleven repair buffers take 489 ps of the 585 ps data path, after 96 ps of
       clock-to-output. The slice's view asks 15 ps
       of setup at its pin. The next paths, at +2.3 and +4.2 ps, carry ``sym_phase[0]`` and
       ``sym_data[8]`` to the far-echo partition in the same way.
   * - ``echo_canceller``, hold
     - +10.2 ps
     - ``error_data_first[0]`` to ``error_data_first[1]``, scan input
     - A scan chain hop with no logic (40 ps). The capture flop's leaf is 43 ps later than the
       launch flop's, of which reconvergence pessimism returns 27 ps.
   * - Flat, setup
     - +5.4 ps
     - ``u_slice_d/u_truncation_filter.filter_error[0][1]`` to ``pair_sum[0][15]`` of the same
       slice (slices B and C alike)
     - The slice's own worst path, as in 1.2. Every path from the top into a slice, the one
       above included, has at least this slack when the slices' netlists and parasitics are
       timed in place of their views.
   * - Flat, hold
     - +9.1 ps
     - ``error_data_first[0]`` to ``error_data_first[1]``, scan input
     - The top's own worst hold path, 1.1 ps less than with the partitions' views.

The late-change revision's worst paths are the base revision's, with the same slacks at both
levels. No worst path passes a memory pin.

The top's setup margin is thus set by wire: one settings register in the middle channel serves
the configuration pins of four slices, two of which face away from it. 1.2's top, laid out from
the earlier netlist, had its worst setup path elsewhere, at +30.2 ps. A copy of the settings register near
each slice column, or slices A and C mirrored so that their pins face the channel, would take
the wire off the path; neither is in this release.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - Flat timing of the hierarchy, setup at SS / hold at FF, functional mode
     - +5.4 / +9.1 ps
     - +5.4 / +9.1 ps
   * - Scan shift through every chain of the final netlists
     - 16 chains, 0 failures
     - 16 chains, 0 failures
   * - Four-state reset check of the RTL, capture check of the far-echo partition
     - pass, pass
     - (the same RTL outside the slice)
   * - Handshake timing: status and settings captures against 937 ps after ``core_rst_n``,
       ``ring_rst_n`` and both together, 1 to 60 ns at 40 phases; first set after a ring reset
     - closest status capture 20.0 ns, closest settings capture 1.875 ns, none under 937 ps;
       first set at most 32.8 ns after the reset's end (bound 40 ns)
     - (the same top RTL)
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
     - pass (SLVT slice 5.0%, far echo 14.6%, top 0.1%; utilization 51.8% and 53.5%; top and far
       echo drop 1.00% + 0.66% = 1.67% of 3%)
     - pass

Excerpts of the sign-off logs and own-check reports are in ``runs/signoff/``.

Hand-off
--------

``make handoff`` in R36's checkout, after the run, took 9 minutes. Both manifests read every
file that they list against the sign-off runs (36 files of 3 levels each), and the plain
constraints of each level and mode read alone in a timing session with every port constrained
(``runs/signoff/handoff.txt``). The top's functional constraints read alone give +2.0 ps of
setup at the slow corner and +10.2 ps of hold at the fast one, as the sign-off does. The check's
negative test failed on a copy of the top's functional constraints without one input delay and
named that input alone.

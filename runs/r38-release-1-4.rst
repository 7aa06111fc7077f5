R38: the release run of 1.4
===========================

Release 1.4 carries the kept command operands (R37) in both revisions, and the specification's
corrected rules for a command met by a core reset and for the far-echo window move. R38 is
``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of 79410a9 with an empty
build folder, beside the locked limits, followed by ``make handoff`` in the same checkout.
Commit 79410a9 differs from the layouts of R37 (2b7f8f1) only in the record file, which holds
both tops' figures from R37's recording runs.

Every level of both revisions gave SIGNOFF PASS with the release bars, the logic power goals
among them, and every own check passed. The make command ended with status 0 and the line
``signoff: every level and own check passed``. ``make handoff`` then passed in the same
checkout. Commit 79410a9 is release 1.4.

No ECO on a routed database and no metal-only change was needed: the top was laid out by a new
run of the unchanged flow from its new netlist, and the partitions' layouts did not change. No
ECO or metal-change script was written for this release or for 1.3, so none stays in the tree.

.. list-table::
   :header-rows: 1

   * - Step of R38
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       reference netlist, views and top
     - 21:51
     - 12 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads
       each, with the late change's two equivalence checks beside them
     - 22:03
     - 28 min (equivalence: reference netlist done at 22:12, final netlist at 22:21)
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each,
       with the own checks that read no sign-off beside them
     - 22:31
     - 27 min
   * - Own checks that read the sign-off runs
     - 22:58
     - 8 min
   * - ``make handoff``
     - 23:06
     - 9 min

The whole ``make signoff`` took 75 minutes of wall time. A CI run of ``.ci/run`` on a clone of
the same commit ran beside its first 35 minutes and passed.

Repeatability
-------------

The final DEF of every layout that R38 built is byte for byte the one that the working build
made from the same design files on the same day, on which R37's recording runs wrote the record
file's top rows, and the partitions' are those of releases 1.2 and 1.3. Each run's record check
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
     - +34.6
     - +14.8
     - 3.47, at most 5.20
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
     - +34.6
     - +14.8
     - 3.47, at most 5.20
     - 1.01%
     - 223 of 1,113, clean

The top has 11,211 synthesized cells (1.3: 11,275), 18,592 placed cells with its 190 spares and
10 ties, a cell area of 2,495 um2 and a clock slew of 32.4 ps at most at its registers. Its port
skew is 13.6 ps at SS against a bound of 46.9 ps.

The mutants' bars passed at every level. The slice's and the far-echo partition's survivors are
R34's. The late-change slice caught 28 of 30 and 18 of 20, with survivors 23, 24, 92 and 94: R36
set its control mutant 94 aside by rule and drew another, and R38 drew it and it survived; it is
``symbol_history.sv`` line 92, ``regressor_delay_changed`` stuck at 1, the change argued in the
verification guide as ``pair_slice`` 94. Both tops caught 29 of 30 and 17 of 20, with survivors
12, 97, 98 and 103, the changes argued in the verification guide (103 is 1.3's 102). The planted
faults of the slice (``sum_gate_late``) and of the far-echo partition (``capture_test_mode``)
failed their tests, as the ``faults`` check requires.

The late-change slice adds 48 cells and moves none (at most 200), and its frozen table, grid and
equivalence checks pass. The late-change top's frozen check finds no change to the base top's
layout. Both equivalence checks of the late change with the patched RTL ended equivalent
(``tools/logs/eco_equivalence_r38.txt``).

Worst paths
-----------

The partitions' worst paths are those of release 1.2, given in :doc:`r33-release-1-2`, since
their layouts are the same. The top's, from the sign-off run's own timing reports (mode
``func``, setup at SS, hold at FF), and the flat timing's from the own check's report, are
these. Clock arrivals count from ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Level, check
     - Slack
     - From, to
     - What dominates
   * - ``echo_canceller``, setup
     - +34.6 ps
     - ``u_loop_delay_meter.carry[21]`` to ``u_loop_delay_meter.accumulator_high[284]``
     - Logic: the meter's carry-save accumulator, 21 cells (7 of them buffers) through a chain
       of full adders and majority gates, 749 ps of data path after 86 ps of clock-to-output.
       Both flops stand behind the meter's clock gate, with clock arrivals of 477 and 412 ps
       (the capture's counted from the next edge), and reconvergence pessimism returns 58 ps.
       The next paths, +34.7 ps from the meter's LFSR to ``dac_data[13]`` (the probe added to
       pair B's code) and +35.5 ps in the accumulator, are of the same kind.
   * - ``echo_canceller``, hold
     - +14.8 ps
     - Port ``scan_in[5]`` to ``scan_in[1]`` of ``u_slice_c``
     - A scan input through one input buffer (17 ps); the slice's view asks 121 ps of hold at
       its pin, against a clock that reaches it at 123 ps.
   * - Flat, setup
     - +5.4 ps
     - ``u_slice_d/u_truncation_filter.filter_error[0][1]`` to ``pair_sum[0][15]`` of the same
       slice (slices B and C alike)
     - The slice's own worst path, as in 1.2 and 1.3.
   * - Flat, hold
     - +11.4 ps
     - ``u_far_echo/g_pair[2].u_pair.u_window.window_register[46]`` to the scan input of
       ``products[1][13]`` in the same pair's filter
     - A scan chain hop inside the far-echo partition, between two gated clock branches; it is
       the partition's own worst hold path (+11.5 ps in its sign-off). The top's own worst
       hold path has +14.8 ps with the partitions' views.

The late-change revision's worst paths are the base revision's, with the same slacks at both
levels. No worst path passes a memory pin.

The path that set 1.3's +2.0 ps, from the settings register in the middle channel to slice A's
``cfg_coef_data`` pins, is not among the five worst paths of ``core_clk`` in this report, the
fifth of which has +39.8 ps. The floorplan still puts that wire in the top (see *Open* in the
README).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Late change
   * - Flat timing of the hierarchy, setup at SS / hold at FF, functional mode
     - +5.4 / +11.4 ps
     - +5.4 / +11.4 ps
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
     - pass (top and far echo drop 1.01% + 0.66% = 1.67%)

Excerpts of the sign-off logs and own-check reports are in ``runs/signoff/``, written by
``scripts/run_excerpts.py`` from R38's build folder and hand-off log.

Hand-off
--------

``make handoff`` in R38's checkout, after the run, took 9 minutes. Both manifests read every
file that they list against the sign-off runs (36 files of 3 levels each), and the plain
constraints of each level and mode read alone in a timing session with every port constrained
(``runs/signoff/handoff.txt``). The top's functional constraints read alone give +34.6 ps of
setup at the slow corner, as the sign-off does, and +14.6 ps of hold at the fast one, against
the sign-off's +14.8 ps; that 0.2 ps was not traced. The check's negative test failed on a copy
of the top's functional constraints without one input delay and named that input alone.

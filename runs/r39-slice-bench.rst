R39: the slice bench at the slice's ports, and a release-bars run of main
========================================================================

A mutant that leaves the coefficient unit's ``command_done`` out of its reset
(coefficient_update.sv line 371, ``command_done <= 1'b0;`` removed) passed every test of CI at
5f2ddf5. The verification guide (*Slice at its ports*) gives the reason: the top's command
sequencer enters and leaves reset two edges before the slice's coefficient unit, and after the
reset it starts no command for seven edges, so a done strobe that the slice gives while it is
in reset reaches no port of the top. At the slice's ports the mutant holds ``sts_coef_done``
high through a reset that meets the strobe, and leaves it unknown from power-up until the first
command ends.

The test
--------

``tests/slice_tb.sv`` (24a4398) drives ``pair_slice`` alone; ``make slice-check`` (ee32d48) runs
its two runs on both revisions, in the four-state simulator with ``FINE_TAPS`` as built and at
40, and in Verilator from a zero start. The slice's sign-off plants the mutant as the fault
``command_done_not_reset``, and both slice configurations list the bench as an extra bench for
their coverage and mutant checks. No RTL, constraint, flow script or layout changed.

.. list-table::
   :header-rows: 1

   * - Run (working checkout, ee32d48's tree)
     - Result
   * - ``make slice-check``
     - PASS, twelve runs in 43 s: ``commands`` 41 commands and ``command_reset`` 33 cases as
       built (9 macros); 44 commands and 33 cases at ``FINE_TAPS`` = 40 (12 macros)
   * - ``make slice-check`` with the fault planted
     - FAIL: every four-state run, ``BENCH FAIL sts_coef_done is unknown`` at edge 3; the
       Verilator run ``command_reset`` of both revisions, ``BENCH FAIL sts_coef_done high in
       two cycles in a row`` at edge 250 (the first case whose reset meets the strobe); the
       Verilator run ``commands`` passes, as it has no reset after the first
   * - ``make bench`` with the fault planted
     - all seventeen runs of the top's bench end in ``BENCH PASS``
   * - ``signoff run signoff/pair_slice.toml --only faults``
     - PASS in 196 s: ``command_done_not_reset`` exits 2 and prints ``BENCH FAIL
       sts_coef_done``; ``sum_gate_late`` is caught as before
   * - ``--only design,bench`` of ``pair_slice``
     - PASS; the bench check runs the design's bench alone (the top's twelve runs), not the
       extra bench
   * - ``--only coverage,mutants`` of ``pair_slice`` and of ``pair_slice-eco``
     - PASS. Slice: 28 of 30 and 18 of 20, survivors 22, 23, 92 and 94; late-change slice: 28
       of 30 and 18 of 20, survivors 23, 24, 92 and 94. No mutant of either draw was caught by
       the slice bench alone; the draws do not hold the line-371 mutant
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ee32d48
     - PASS in 24.4 min, beside the release-bars run below; its log shows the twelve runs of
       ``slice-check``

The slice's control mutant 94 (symbol_history.sv line 92) was set aside by rule in R34 and R38
and is kept and survives here, as in the late-change slice's R38 draw; it is the change argued in
the verification guide as ``pair_slice`` 94.

Release-bars run
----------------

R39 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone of ee32d48 with an
empty build folder, started at 14:35 beside the CI run above, followed by ``make handoff``.

Every level of both revisions gave SIGNOFF PASS with the release bars, and the figures are
R38's (the layouts were built by the same flow from the same design files):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Logic power (mW)
   * - ``pair_slice``
     - PASS, 30 checks (faults: 2 of 2, ``command_done_not_reset`` among them)
     - +12.0
     - +12.7
     - 18.87
   * - ``far_echo``
     - PASS, 30 checks
     - +29.9
     - +11.5
     - 14.73
   * - ``echo_canceller``
     - PASS, 30 checks
     - +34.6
     - +14.8
     - 3.47
   * - ``pair_slice-eco``
     - PASS, 30 checks
     - +12.0
     - +12.7
     - 18.90
   * - ``echo_canceller-eco``
     - PASS, 31 checks
     - +34.6
     - +14.8
     - 3.47

The mutant checks gave the counts and survivors listed above for the slices (28 of 30 and 18 of
20 each) and R38's for the tops (29 of 30 and 17 of 20, survivors 12, 97, 98 and 103). The own
check ``slice-check`` passed all twelve runs beside the tops' sign-off.

R39 is not a clean release run. The late change's check of the reference netlist ended
equivalent (15:16), but the check of the final netlist ran out of its 60-minute wall budget at
16:00 (``INCONCLUSIVE (exit 2): budget-exhausted``), so ``make signoff`` fails at its end. It
ran beside the three partitions' sign-off runs, whose phase took 56 minutes against R38's 28: the
slices' coverage and mutant checks now also build and run the slice bench (the slice's coverage
took 1,946 s of its run against 752 s in R38, its mutants 3,064 s against 1,552 s), and the CI
run loaded the machine for the first 24 minutes. The same check, started again by hand in the
release checkout at 16:13 beside the tops' sign-off runs, ran out of the same budget after 3,607
s (exit 2). R38's check of the late-change slice's final netlist ended equivalent in 18 minutes;
whether load alone makes the difference was not established, and the check has not been run on
an idle machine. The schedule of ``make signoff`` was not changed.

The own checks of the layouts had passed the scan shift of both revisions, the four-state
reset, scan capture, handshake timing, slice and base flat timing checks, and were in the late
change's flat timing check, when the run was stopped by hand at 17:16, to give the machine to a CI run of the
final commit; the own checks that read the sign-off runs and ``make handoff`` did not run.

R33 and R34: the release runs of 1.2
====================================

Both are ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build
folder, beside the locked limits, followed by ``make handoff`` in the same checkout. Their
commits differ from R32's layouts only in the slice's stale-sum assertion, which synthesis
leaves out, in the record file, written from R32's layouts in recording runs of the sign-off
command, and in scripts that no layout reads.

R33: the release run of faf4501
-------------------------------

R33 started at 22:05. Every level of both revisions gave SIGNOFF PASS with the release bars and
every own check passed, in 63 minutes. ``make handoff`` then failed: the reading check of the
hand-off constraints counted every ``check_setup`` warning as a problem, and each of its 36
readings warned of the spare flops' clock pins, which are tied off the clock tree by design
(*Spare cells* in the plan). The placement check leaves those pins out, and the hand-off check
now does the same, and still fails and names the pin when a functional flop is left unclocked
(1acd518). With that check copied into R33's checkout, its hand-off passed.

R34: the release run of 1acd518
-------------------------------

R34 started at 23:21. Every level of both revisions gave SIGNOFF PASS with the release bars,
the logic power goals among them, and every own check passed. The make command ended with status
0 and the line ``signoff: every level and own check passed``. ``make handoff`` then passed in the
same checkout. Commit 1acd518 is release 1.2.

.. list-table::
   :header-rows: 1

   * - Step of R34
     - Started
     - Took
   * - Synthesis to GDS of both partitions and their views, the top, the late-change slice, its
       reference netlist, views and top
     - 23:21
     - 9 min
   * - Sign-off of ``pair_slice``, ``far_echo`` and ``pair_slice-eco`` side by side, 5 threads
       each, with the late change's two equivalence checks beside them
     - 23:30
     - 22 min (equivalence: reference netlist 7 min, final netlist 11 min)
   * - Sign-off of ``echo_canceller`` and ``echo_canceller-eco`` side by side, 7 threads each,
       with the own checks that read no sign-off beside them
     - 23:52
     - 27 min
   * - Own checks that read the sign-off runs
     - 00:19
     - 8 min

The whole ``make signoff`` took 66 minutes of wall time, R33's 63.

Repeatability
-------------

The final DEF and netlist of every layout that R33 and R34 built are byte for byte those of R32,
on which the record file was written, so each run's record check found every recorded figure
equal to the file's, at every level.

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
     - +30.2
     - +13.6
     - 3.50, at most 5.20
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
     - +30.2
     - +13.6
     - 3.50, at most 5.20
     - 1.01%
     - 223 of 1,113, clean

The mutants' bars passed at every level with the survivors of the runs at b119444: the slices
28 of 30 and 19 of 20 (survivors 22, 23 and 92; 23, 24 and 92 in the late-change revision, whose
RTL has more lines), the far-echo partition 29 of 30 and 15 of 20, both tops 29 of 30 and 17 of
20 (11, 97, 98 and 102). Each survivor has an argument of equivalence in the verification guide.
The planted faults of the slice (``sum_gate_late``) and of the far-echo partition
(``capture_test_mode``) failed their tests, as the ``faults`` check requires.

The late-change slice adds 48 cells and moves none (at most 200), on existing clock leaves and
chains, and its frozen table, grid and equivalence checks pass. Both equivalence checks of the
late change with the patched RTL ended equivalent (``tools/logs/eco_equivalence_r34.txt``).

Worst paths
-----------

The paths below are the worst of each level in mode ``func``, setup at SS and hold at FF, from
the sign-off run's own timing reports, and the flat timing's from the own check's report. Clock
arrivals count from the level's clock port.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 48

   * - Level, check
     - Slack
     - From, to
     - What dominates
   * - ``pair_slice``, setup
     - +12.0 ps
     - ``u_truncation_filter.filter_error[0][1]`` to ``u_truncation_filter.pair_sum[0][15]``,
       inside the truncation filter
     - 22 cells in 824 ps: clock-to-output 129 ps, a five-gate prefix of the error's bits, seven
       full-adder stages (342 ps) and nine carry and sum cells. The launch clock arrives at
       327 ps through ten buffers and the capture clock at 266 ps, so the tree costs 61 ps, of
       which reconvergence pessimism returns 19.
   * - ``pair_slice``, hold
     - +12.7 ps
     - ``coefficient_words[491]`` to ``u_coefficient_update.fine_word[230]``, scan input
     - A scan chain hop with no logic between the flops (33 ps). The capture flop stands behind
       the fine-word clock gate and its clock arrives 18 ps after the launch clock.
   * - ``far_echo``, setup
     - +29.9 ps
     - ``g_pair[0].u_pair.u_window.window_register[13]`` to
       ``g_pair[0].u_pair.u_filter.products[3][15]``, from the window to the products of pair A
     - 22 cells in 825 ps: the window tap's select (``AO22x1``, fanout 13, 73 ps) and a product's
       adder of 13 full-adder and majority stages. The launch flop is behind the window's shift
       gate (284 ps) and the capture flop behind the product gate (225 ps), 59 ps of skew
       against the path, 23 ps returned.
   * - ``far_echo``, hold
     - +11.5 ps
     - ``g_pair[2].u_pair.u_window.window_register[46]`` to
       ``g_pair[2].u_pair.u_filter.products[1][13]``, scan input
     - A scan chain hop with no logic, into a flop behind the product gate.
   * - ``echo_canceller``, setup
     - +30.2 ps
     - port ``sts_coef_done`` of ``u_slice_c`` to ``u_command_control.read_value[3]``, the
       status read of the register interface
     - The slice's view gives 477 ps from its clock pin (reached at 205 ps) to the port, three
       slew buffers carry it 130 ps across the top, and nine cells of the read multiplexer take
       the rest. The capture flop's clock arrives at 457 ps through 14 buffer levels, since the
       top's tree is balanced to the partitions' internal latency.
   * - ``echo_canceller``, hold
     - +13.6 ps
     - ``partition_reset_n`` to ``u_settings_transfer.core_settings[125]``, scan input
     - A scan chain hop with no logic, into a flop behind the settings gate.
   * - Flat, setup
     - +5.4 ps
     - ``u_slice_a/u_truncation_filter.filter_error[0][1]`` to ``pair_sum[0][15]`` of the same
       slice
     - The slice's own worst path. The top's tree adds 194 ps ahead of the slice's, and with the
       5% derate on a longer shared path the launch clock now arrives 85 ps after the capture
       clock, of which reconvergence pessimism returns 41.
   * - Flat, hold
     - +11.4 ps
     - ``u_far_echo/g_pair[2].u_pair.u_window.window_register[46]`` to
       ``u_far_echo/g_pair[2].u_pair.u_filter.products[1][13]``, scan input
     - The far-echo partition's own worst hold path.

The late-change revision's worst paths are the base revision's, with the same slacks at both
levels. No worst path passes a memory pin or crosses a partition boundary except the top's
setup path, which leaves slice C at its status port.

So the next speed step is limited by the slices' adder paths together with their clock skew:
the truncation filter's launch leaf (``clkbuf_leaf_34_core_clk``) sits 61 ps later than the
capture leaf (``clkbuf_leaf_42_core_clk``), on a path that has no slack left to lend, and flat
timing loses another 7 ps to the top's tree. Every level's worst hold path is a scan hop into a
flop behind a clock gate, where the gate's branch is later than the free branch; hold repair
holds them at the hold margin.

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

``make handoff`` in R34's checkout, after the run, took 9 minutes. Both manifests read every
file that they list against the sign-off runs (36 files of 3 levels each), and the plain
constraints of each level and mode read alone in a timing session with every port constrained,
the spare flops' clock pins being the only unclocked ones (``runs/signoff/handoff.txt``). The
check's negative test failed on a copy of the top's functional constraints without one input
delay and named that input alone.

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that they
could show. A second review of the plan added cases S1 to S5, and a review of the sign-off runs
and their records added cases P1 to P5, and a reading of release 1.0 added H1 to H3, and a reading of release 1.1 added J1 to J6. Each row gives the failing case, its severity, the fix
now in *Echo and NEXT canceller: plan* or in the run records (or the reason for none), and the
testbench run or flow run that covers it. Runs are named as in *Verification*, and flow runs as
in the runs table.

Normal operation
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The gain term's update had no restoring force and the wrong lag, so it random-walked
       and could turn every coarse update round.
     - high
     - The gain term is loaded from the meter or the ring, then tracks the truncation filter's
       main tap with a power-of-two step. Every lag is stated as L plus a fixed offset.
     - ``test=workload``, ``test=converge``, ``test=meter``
   * - N2
     - The far-echo error returns 12 cycles after its estimate, when a 10-entry window has moved
       9 symbols, so the update had no aligned regressor.
     - high
     - The window holds 19 symbols; the estimate uses the newest ten and the update the oldest
       ten.
     - ``test=converge`` (far echo at offsets 16 and 2,000)
   * - N3
     - Fine and coarse taps at the same lag follow the same gradient, so their split drifts and a
       large echo can still clip the ADC.
     - medium
     - Fine taps at lags that the coarse replica covers leak toward zero.
     - ``test=workload`` (against the model, leak on)
   * - N4
     - One clip flag cannot gate every write enable in the late change, because the fine and
       coarse words use errors of different samples.
     - medium
     - Each group keeps its held error in one place beside the update logic, so the late change
       adds a flag to each.
     - the late-change test, against the base
   * - N5
     - The kit's coefficient-macro model has one address and ORs writes into the old word, so the
       clear clears nothing.
     - medium
     - Both macro wrappers use the project's own models, with the Liberty's ports and plain writes
       under the mask.
     - every run (clear after reset), sign-off macro check

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset alone cleared the core side of the ring handshake, so the core ran on
       defaults that the ring still reported, and a write made during the reset was lost.
     - high
     - The core reset is synchronized into the ring domain; the ring side waits during it, the
       core side starts from the synchronized toggle, and every setting is sent again after it.
     - ``test=core_reset``
   * - E2
     - Gating the update clocks froze words in flight, which were written later or never.
     - high
     - Write enables and valids stay on the free-running clock; the gate closes three cycles after
       the last update starts, and is open during reset and clear.
     - ``test=adapt_control``
   * - E3
     - After reset the window and the history are read before they are written, so estimates are
       unknown or stale and spread to every coefficient.
     - medium
     - A reset counts as a window move; slices hold updates and keep their valids low until the
       history holds only new symbols; codes and errors are 0 until then.
     - ``test=core_reset``, ``test=far_window``, the four-state run
   * - E4
     - The loop-delay probe on a code of +63 wraps to -64.
     - medium
     - The selected slice limits its code to -63 to +62 while the probe window is open.
     - ``test=meter``
   * - E5
     - A counter that aligned wrongly after reset never realigned.
     - medium
     - Phase 3 is the cycle with ``sym_valid`` low; the count realigns after four frames with the
       gap in another phase, with updates held for a frame.
     - ``test=cadence``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Facing the macros' pins up or down means turning them, which makes ten of them 280 um wide
       in a 120 um slice.
     - high
     - Macros unrotated, in mirrored pairs round a shared vertical pin channel, with room for hold
       buffers. The channel is 10.8 um as built, since the plan's 7 um did not route (run R03).
     - floorplan check, placed trial
   * - B2
     - The plan's utilization counts cells over the core less macros; the sign-off figure counts
       macros too.
     - high
     - The plan's definition stands; the floorplan check reports both.
     - floorplan check
   * - B3
     - The locked cell figures are twice the estimates.
     - medium
     - None: they are ceilings for the synthesis size check. The design is sized from the
       estimates.
     - synthesis size records
   * - B4
     - A grid that stops at M7 may not hold the top's share of the static drop.
     - medium
     - Feed points 25 um apart on each rail, strap widths derived, drop analysed on the placed
       trial of every level.
     - static IR runs
   * - B5
     - The fine tap count moves the macro count.
     - medium
     - None: the requirements allow 25 to 40 taps; floorplan and power follow the value set.
     - synthesis size records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With coarse adaptation off, the gain term tracked a truncation tap that could not leave
       zero, decayed to zero, and then locked the coarse replica at zero.
     - high
     - Tracking is held while coarse or truncation adaptation is off, and a gain load also writes
       the matching main tap into all four truncation words.
     - ``test=adapt_control``
   * - S2
     - Updates and the leak below one coefficient LSB were truncated to 0 (or to -1), so a small
       residual was never corrected and taps drifted.
     - medium
     - Each update and leak adds LFSR dither spanning the bits shifted out before the shift, so
       its mean is kept; the model has the same generator.
     - ``test=workload`` (against the model)
   * - S3
     - A core reset alone lost the measured loop delay and gain but restored the enables.
     - high
     - Loading the meter result copies it into the ring-side settings, which are all sent again
       in one set after a core reset.
     - ``test=core_reset``
   * - S4
     - With ``adc_valid`` low, updates kept using a stale error with new regressors.
     - medium
     - Every error carries its sample's valid, and an update whose error is not valid is dropped.
     - ``test=adc_gaps``
   * - S5
     - The top's static drop was analysed without the current drawn by the partitions below it.
     - medium
     - The top's sign-off configuration loads each partition instance with its own run's power,
       with every memory at the power that the requirements assume for the static drop.
     - top static IR run

Sign-off review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's data pins were given an edge only, so the pin placer chose the order of the ADC,
       DAC, symbol and cancelled-sample buses (``adc_data[0]`` stood under slice D), which the
       chip's routing to four copies of the block cannot follow, and any rebuild could change.
     - medium
     - The top's floorplan script places each bus by query on M5 at 0.432 um, in bit order and
       grouped by pair, opposite the slice that serves the pair, or for the other row's slices at
       the mouth of the nearest channel between partitions (*Floorplan* in the plan). Edges,
       keep-out exclusion and clock entry are unchanged. The floorplan check holds the order and
       fails on a layout with the groups of pairs A and B of ``adc_data`` swapped.
     - floorplan check at every top placement and in CI; sign-off of the top (R18, R20, R22)
   * - P2
     - The late-change revision's frozen check keeps the clock tree, pins, pin order, outline and
       placement, but not the power grid, so R16 does not show that the grid was held.
     - medium
     - An own check compares every special wire and via of the supply nets in the revision's
       final layout with the base's final layout (both through the same finishing step), and
       fails on any difference, on an unparsed line or on no shapes. It fails on a copy of the
       revision with one M5 strap moved by 0.144 um. It runs with the own checks in
       ``make signoff``.
     - grid check of the own checks in ``make signoff`` (R20 and R22: 39,500 supply shapes a side, none
       different)
   * - P3
     - Every slack through a memory pin, the memories' power and the static drops rest on one
       typical Liberty view a memory type, read at every corner, and the records gave them as
       measured figures.
     - medium
     - *Jacamar-EC: echo and NEXT canceller* (*Memory models*) and the run records mark them as
       estimates and state the derate: 10% on the memories' cell delays (0.90 early, 1.10 late)
       from the partitions' constraints, applied at all three corners, with the memories' setup
       and hold times not derated.
     - sign-off R12 and R16 (effective constraints and the derate items of the constraints
       check)
   * - P4
     - The partitions' whole-run record was titled R09 while the table and the README called
       their sign-off R12, the record files were numbered one behind their runs, and the README
       cited a tag that the repository does not carry.
     - low
     - Record files are named by their first run, the partitions' record covers R09 and R12,
       and *Jacamar-EC: echo and NEXT canceller* (*Releases*) names each release by its commit
       and the run that proves it.
     - runs table; releases proved by R06, R07, R12, R14 and R16
   * - P5
     - The sign-off records gave the worst slacks alone, with no worst paths, logic depth, wire
       share or clock tree figures.
     - low
     - Each level's record gives its five worst setup paths at SS, its worst hold path at FF and
       its clock latency and skew, with what limits the worst path. The top's are from R14 and
       will be replaced after its rebuild.
     - sign-off R12, R14 and R16 (timing reports)

Release 1.0 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off constraints sourced the sign-off command's ``sdc.tcl`` from its install
       path for the port budgets, so the chip's integrator could not read them without that
       command.
     - medium
     - ``make handoff`` writes each level's constraints for each mode from the built layout as
       plain SDC (port delays as numbers against their clock and a register's clock pin) and
       reads each file alone in a timing session of the hand-off netlist, parasitics and
       Liberty views, at every corner, with every port constrained.
     - ``make handoff`` (its constraints check) in the checkout of the release run R29 of 1.1,
       and the negative test ``make handoff-check-negative``, which removes one input delay
       from a copy and must see the check fail
   * - H2
     - The top's timing views were written from the functional constraints only, and a view
       drops the ``-through`` and ``-to`` exceptions, so the chip would time ``scan_out`` at
       the core clock in the functional mode and left ``scan_in`` setup untimed in shift.
     - medium
     - The top's views are written for each mode and each corner
       (``echo_canceller_MODE_CORNER.lib``), one corner a session, and *Chip integration*
       (*Timing views and modes*) says which view serves which chip mode and that
       the chip's functional constraints release ``scan_out``.
     - ``make handoff`` in the checkout of the release run R29 of 1.1 (both manifests)
   * - H3
     - ``runs/signoff.csv`` held the figures of R14, R16 and R19 while the README's came from
       R22, within the record tolerance but not from the release run.
     - low
     - The file is recorded again for 1.1 by the sign-off command's recording runs, on layouts
       of 89d5a00 whose DEF, netlists and parasitics are byte for byte those of the release
       run R29, and the README names R29; R29's record check found every figure equal.
     - the ``record`` check of the release run R29 of 1.1, at every level of both revisions

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - No level had spare cells, so once the base layers were released any change of
       function, even the late change's eight-gate decode, would need new base layers for
       all four slices.
     - medium
     - A spare-cell fabric at every level, placed after global placement on a grid whose
       pitch follows from the wire delay that a change may add (*Spare cells* in the plan),
       about 1% of each level's cells, tied, open, locked and kept out of repair.
     - the placement check of every level (group count, mix, ties, open outputs, reach), which
       failed on a placement without spares; the release run R34
   * - J2
     - Every clock gate took its test enable from ``test_mode``, and the registers behind the
       gates have no hold multiplexer, so in scan capture (``test_mode`` high, ``scan_en`` low)
       every gated register loaded in every cycle and capture differed from the function.
     - medium
     - Every gate takes its test enable from ``scan_en``: the clock runs in shift and follows
       the functional enable in capture. ``test_mode`` stays a port and is read by no logic.
     - ``make capture-check`` and its planted fault (the old connection), which the far-echo
       partition's sign-off sees fail; the scan shift check of R34
   * - J3
     - The slice's gate on the filters' adder trees opens with ``ready``, and the registers
       behind it go stale while the slice is not ready. The RTL's argument and the bench say that
       no port sees them, but the formal checks ended undecided.
     - medium
     - An assertion in the slice's RTL, left out of synthesis, that no stale sum of the gated
       adder trees reaches a sample-ready multiplexer, resets in mid-traffic included.
     - every bench run, the seeded netlist runs and the four-state runs; the fault
       ``sum_gate_late`` (the gate opening a cycle late) fails it in the slice's sign-off
   * - J4
     - Mutant survivors without a test or an argument: the top's 99 (the settings gate open in
       every cycle, so ``core_settings`` follows ``held`` before a transfer) and the top's 3
       and 11.
     - medium
     - Bench runs ``settings_reset`` (after ``core_reset``) and ``coarse_delay`` (after
       ``adapt_control``) catch 99 and 3; 11 is argued equivalent with the far-echo window's
       earlier survivors.
     - the mutant checks at b119444 (both tops 29 of 30 and 17 of 20) and of R34
   * - J5
     - The routed-layout setup repair ran only where the router's hook defined it, so a run
       without the hook reached sign-off with less slack and no line saying why.
     - low
     - Each level states that it expects the repair. The routing stage prints whether the
       repair ran and stops before global routing when it is expected and missing.
     - the routing stage of every level in R34; a routing session without the hook, from
       R30's far-echo database, stopped with ``route: the routed-layout setup repair is
       expected``
   * - J6
     - The records of 1.1 gave worst slacks but not worst paths, so nobody could tell from
       them what limits the next speed or power step.
     - low
     - The run record of 1.2 names each level's worst setup and hold path and the flat
       timing's, with the partitions that they cross and what dominates them.
     - the run record of R34

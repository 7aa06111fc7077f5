R37: operands of a command sent again after a core reset
========================================================

Release 1.3 queues a command again when a core reset meets it in the ring cycles around its
acknowledgement (R35). The ring side kept the command's code for that second run, but the set that
carried it took ``COEF_SELECT``, ``COEF_DATA`` and ``METER_CONTROL`` from the live registers
when it was sent after the reset. Software that wrote the next command's operands once
``STATUS`` [2:0] read 0, before the node saw the reset, therefore had the old command run with
them: a coefficient write was lost and another tap written, or the meter ran on another pair or
window. The same happened to a command whose set was in flight at the fall: the reset voided its
acknowledgement and the set was sent again with the live registers.

The settings transfer now keeps the operands with the command (2ed1a8c). A queued command keeps
those of the first set that carries it for every later send, and a command run again takes those
of the set that carried it when it was taken, which the held set still is at that
acknowledgement. A set with the live values follows when they differ. The cost is 61 flops in
the ring domain.

The bench
---------

The new run ``reset_operands`` (described in the verification guide) sweeps the core reset's
fall over 11 ring cycles and three points of the ring cycle for a coefficient write and a meter
start, with three kinds of software for each: one that writes the next operands as soon as a read
shows [2:0] = 0, the same followed by the next command, and one that writes them in the ring
cycles right after the command. Its expectations come from the specification: the command runs
after the reset with its own operands when no read answered before the fall shows [2] = 0, and
not at all otherwise.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_operands``, 132 cases (the first two kinds)
     - ``reset_operands``, 198 cases (all three)
   * - 1.3 (88d35df)
     - 26 wrong
     - 58 wrong
   * - Operands kept from the send that carried the command, for the retry alone (8f15806)
     - all right
     - 15 wrong: the falls before the acknowledgement, with operands written after the command
   * - Operands kept per command, as above (2ed1a8c)
     - all right
     - all right

The third kind of software was added after the mutant draw of 8f15806 left a new survivor in
the operands' capture enable (``send`` stuck at 1 in ``send && ring_command_pending``), which
only operands written while the command is pending can tell apart; that sweep then found the
in-flight case above in 8f15806 and in 1.3.

On 2ed1a8c every other run of ``make bench`` and ``make bench-4state`` passed (design.json's
twelve entries took 8.6 s together in two-state simulation, the seventeen runs 11.6 s in
four-state simulation), and so did
the handshake timing check (closest settings capture 1.875 ns and status capture 20.0 ns after a
change of the held bus, none under 937 ps; first set at most 32.8 ns after a ring reset's end)
and the four-state reset check.

Layout
------

Both partitions were synthesized again from the changed file list and laid out again; their
``final.def`` files are byte for byte release 1.3's, as is the late-change slice's. The top was
synthesized and laid out again by the unchanged flow, with the same floorplan and spares. No ECO
on a routed database and no metal-only change was made, so no ECO or metal-change script exists
for this change.

Full sign-off runs of both tops with ``--record`` on these layouts (commit 79410a9 holds the
figures that they wrote) passed every check but ``levels``, which needs the partitions' own runs
in the same build and has them only in a release run:

.. code-block:: text

   PASS  slack        ... setup/func/SS pass 0.034564 ns ... hold/func/FF pass 0.014788 ns
   figures: ... synth_cells=11211 ... cell_area_um2=2495.3 ... power_mw=175.37 ... logic_power_mw=3.468
   echo_canceller-eco: logic_power_mw=3.4659 top_layout_changes=0
   FAIL  levels       0 of 2 items passed
         fail pair_slice: no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - Top
     - 1.3 (R36)
     - This change
   * - Synthesized cells
     - 11,275
     - 11,211
   * - Cell area
     - 2,379 um2
     - 2,495 um2
   * - Setup at SS, hold at FF
     - +2.0 ps, +10.2 ps
     - +34.6 ps, +14.8 ps
   * - Logic power, goal 5.20 mW (late change)
     - 3.34 mW (3.34)
     - 3.47 mW (3.47)
   * - Static drop, VSS
     - 1.00%
     - 1.00%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The top's worst setup path is now inside the loop-delay meter (see :doc:`r38-release-1-4`). The
path that set 1.3's margin, from the settings register in the middle channel to slice A's
``cfg_coef_data`` pins, is not among the five worst paths of ``core_clk`` that the report
lists, the last of which has +39.8 ps. This placement put that register
(``u_settings_transfer.core_settings[165]``) at (171.4, 68.0) um, against (183.3, 103.9) um in
1.3, still in the channel between the slice columns. Nothing in the flow was changed to get
there, so another netlist may bring the margin on that wire back down.

The mutant draw of 2ed1a8c leaves 12, 97, 98 and 103: the changes argued in the verification
guide, 103 being 1.3's 102 (``loop_delay_meter.sv`` line 86) under a new number.

What did not run
----------------

The intermediate commit 8f15806 was laid out and its top's mutants drawn, but no sign-off of its
layout ran. The partitions' sign-off, the equivalence checks of the late change and ``make
handoff`` ran only in the release run.

R30 to R32: first runs of release 1.2
=====================================

Release 1.2 adds spare cells at every level, moves every clock gate's test enable from
``test_mode`` to ``scan_en``, and makes the routing stage report the routed-layout setup repair.
R30 and R31 are ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in fresh clones with empty
build folders. Neither reached sign-off: both stopped at the slice's global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - Stopped at
   * - R30
     - 9330fcd
     - far-echo partition to GDS; slice to the clock tree
     - slice global routing, GRT-0116, 137% demand near (96.9, 31.9) um
   * - R31
     - a255585
     - the same
     - the same place, 445 nets across the edge of the gap between macros 5 and 6 against 334
       tracks

R30 had spare groups inside the macro channels and beside their mouths, so the spares were
moved clear of both (a255585) before R31. R31 failed at the same place with no group near it,
so three routing trials on the same machine looked for the cause:

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist and placement
     - Spares
     - Global routing of the slice
   * - A
     - release 1.1's RTL (``test_mode`` on the gates), placed by this session's flow before the
       spares were added
     - none
     - routed, no demand warning; detailed routing ended with 0 violations
   * - C
     - release 1.2's RTL, placed from R31's floorplan with the spare script emptied
     - none
     - failed, 137% near (96.9, 31.9) um, 24 gcell edges short of tracks (GRT-0232)
   * - D
     - R31's clock-tree database, M3 and M5 given 15% of their tracks to the detailed router in
       place of 25%
     - as R31
     - failed, 137% near (96.9, 31.9) um, 10 gcell edges short of tracks

The spares are therefore not the cause: the new RTL without them fails at the same place. The
only change of 1.2's RTL is the test enable of the gates. It changes the synthesized netlist
(``scan_en`` now also reaches the gates), and the placement that follows moves enough to overfill
the 5 um gap between the fifth and sixth macros, behind their pins, which carries the wires
that cross the macro row. Release 1.1's netlist routes in the same floorplan (trial A), so the gaps between pairs
had little margin, which no earlier run measured.

The placement of R31 showed why the gaps overflow. The gaps between pairs (5.04 um) and the
strips between the row's ends and the core's edges face only the macros' backs, whose
obstruction covers M1 to M4, so a cell placed there can reach the rest of the slice only
through the gap's two mouths. Each gap held about 600 cells (400 of them logic, taps aside),
and the one between macros 5 and 6 held the most complex multiplexer cells (``AO32x1``,
``AO332x1``, ``AO222x2``). Its nets and the nets that cross the row there needed 445 tracks at
the mouths, against 334.

Trial E cut the rows in every gap and end strip (715 um2 of the slice's rows, 1.5 um2 of the
far-echo partition's, whose macro row fills its width), so that those areas hold no cell and
their tracks carry only nets across the row. The slice then routed globally with no demand
warning, 201 gcell edges over their adjusted capacity and all with free tracks, and detailed
routing ended with 0 violations; the flow's own extraction gave +5.4 ps setup and +13.2 ps hold.
The utilization that sign-off measures (cells over the core less the macros) does not change,
and the placer's density on the remaining rows rises by about 5%. This became commit 7a891b3.

R32: the whole flow at 7a891b3
------------------------------

R32 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` in the working checkout, started at
7a891b3. While it ran, the slice's stale-sum assertion was qualified for four-state simulation
(4b3cc19), which the tops' sign-off read; neither change reaches synthesis (the netlists were
byte-identical), so every layout is that of 7a891b3. Every level of both revisions reached GDS
and sign-off. The slice and the late-change slice failed only ``record``, since
``runs/signoff.csv`` still held 1.1's figures. The far-echo partition and both tops also failed
``gatesim``: every seeded netlist run stopped at 1 ns on the slice's stale-sum assertion, since
those runs keep the slices as RTL and start every register at a random value, and the assertion
was checked from time zero. The tops failed ``levels`` as well, because the partitions' reports
were older than the RTL. Every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure (R32)
     - ``pair_slice``
     - ``far_echo``
     - ``echo_canceller``
   * - Setup at SS
     - +12.0 ps
     - +29.9 ps
     - +30.2 ps
   * - Hold at FF
     - +12.7 ps
     - +11.5 ps
     - +13.6 ps
   * - Logic power (goal)
     - 18.87 mW (19.36)
     - 14.73 mW (15.00)
     - 3.50 mW (5.20)
   * - Cell area
     - 6,286 um2
     - 4,896 um2
     - 2,483 um2

The late-change slice gave +12.0 ps and +12.7 ps with 48 cells added and none moved, and its
top the base top's slacks. Flat timing gave +5.4 ps setup and +11.4 ps hold. The assertion now
starts at the first edge that sees ``rst_n`` low (d518e2e): seeded RTL runs of ``workload`` and
``core_reset`` pass, and with ``sum_gate_late`` planted they still fail.

The far-echo partition reached GDS in both runs. Its flow figures in R31, before sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``far_echo``
     - ``pair_slice`` (after the clock tree)
   * - Spare groups, spare cells
     - 20, 380
     - 24, 456
   * - Farthest free row point from a group
     - 40.7 um
     - 35.5 um
   * - Setup at SS, hold at FF (flow's own extraction)
     - +15.6 ps, +11.4 ps
     - -2.1 ps, +10.0 ps (before routing repair)
   * - Utilization (the plan's figure)
     - 53.5%
     - 51.4%
   * - SLVT share (flow's count)
     - 13.7%
     - 8.1%

R30 and R31 ran no sign-off of any level, no top, no late change, no own check and no ``make
handoff``.

The routing stage's new check was tried on R30's far-echo clock-tree database with the router's
hook file left out: the stage stopped before global routing with ``route: the routed-layout
setup repair is expected, and the router defines no step for it`` (the excerpt is in
``tools/``).

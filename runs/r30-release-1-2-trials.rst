R30 and R31: first runs of release 1.2
======================================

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
had little margin, which no earlier run measured. The fix belongs in the floorplan of the macro
row or in the placement beside the gaps, and has not been tried.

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

Not run: sign-off of any level, the top, the late change, the own checks, ``make handoff``. No
figure of 1.2 in the README comes from these runs but the spare counts and reach above.

The routing stage's new check was tried on R30's far-echo clock-tree database with the router's
hook file left out: the stage stopped before global routing with ``route: the routed-layout
setup repair is expected, and the router defines no step for it`` (the excerpt is in
``tools/``).

Runs
====

Each row is a run that reached the stage named, on the commit given. WNS and TNS are setup at the
slow corner (SS, 0.63 V, 100 C, 5% OCV), hold is the worst hold slack at the fast corner, and area
is the standard-cell area without fill. Placement figures use ideal clocks and estimated wires;
final figures use extracted parasitics. A record that explains the run is linked in the last column, and is named by the first run that it
records.

The memories have a typical Liberty view only, which sign-off reads at every corner with a 10%
derate on their cell delays. Slacks of paths through a memory pin, the memories' power and the
static drops are therefore estimates. No worst path of a sign-off run below passes a memory pin.

The sign-off records give each level's worst paths from the run's own timing reports (mode
``func``, setup at SS, hold at FF). Logic depth counts the cells between the launching register
or input port and the endpoint, with the buffers and inverters among them in brackets. The
reports fold each wire's delay into the stage that it drives, so the wire share was computed
from the run's slow-corner SPEF: the Elmore delay of each net from its driver to the next cell
of the path, with the pin loads that the report's capacitance leaves over the net's own spread
over its sinks, times the 5% late derate, summed and divided by the data path delay (from the
launching clock pin or the input's external delay to the endpoint).

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 10 8 8 8 8 8 10 12

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - all three
     - 5559dba
     - synthesis
     - see record
     -
     -
     -
     -
     - 8,443 / 6,860 / 1,422
     - :doc:`r01-first-synthesis`
   * - R02
     - far_echo
     - 225a89b
     - final
     - +24.5
     - 0
     - +16.1
     - none
     - 0
     - 5,106
     - :doc:`r02-partition-trials`
   * - R03
     - pair_slice
     - 225a89b
     - final
     - -8.0
     - -53
     - +12.6
     - none
     - 0
     - 7,223
     - :doc:`r02-partition-trials`
   * - R04
     - echo_canceller
     - 225a89b
     - placement
     - -427
     -
     -
     -
     -
     -
     - :doc:`r04-top-trial`
   * - R05
     - bench
     - 6034ebd
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - :doc:`r05-bench-against-model`
   * - R06
     - all three
     - 2d62bfd
     - function checks
     -
     -
     -
     -
     -
     -
     - :doc:`r06-function-checks`
   * - R07
     - all three
     - 8a3ce7a
     - final
     - +9.3 / +17.5 / +83.0
     - 0
     - +22.9 / +17.9 / +17.7
     - none
     - 0
     - 6,622 / 5,183 / 2,792
     - :doc:`r07-outlines-and-top`
   * - R08
     - echo_canceller
     - 8a3ce7a
     - sign-off (failed)
     -
     -
     -
     -
     -
     -
     - :doc:`r08-top-ir`
   * - R09
     - pair_slice, far_echo
     - ba73883
     - sign-off PASS
     - +15.3 / +31.9
     - 0
     - +20.5 / +18.1
     - none
     - 0
     - 6,524 / 5,107
     - :doc:`r09-partition-signoff`
   * - R10
     - echo_canceller
     - fcb461f
     - sign-off (IR, DRC missed)
     - +89.0
     - 0
     - +20.4
     - none
     - 945
     - 2,616
     - :doc:`r10-top-signoff`
   * - R11
     - all three
     - fcb461f
     - own checks
     - +20.1 (flat)
     - 0
     - +17.8 (flat)
     -
     -
     -
     - :doc:`r11-own-checks`
   * - R12
     - pair_slice, far_echo
     - 6493495
     - sign-off PASS
     - +15.3 / +31.9
     - 0
     - +20.5 / +18.1
     - none
     - 0
     - 6,524 / 5,107
     - :doc:`r09-partition-signoff`, :doc:`r12-top-drc-and-ir`
   * - R13
     - echo_canceller
     - dfced52
     - sign-off (stale pending rows)
     - +82.1
     - 0
     - +24.7
     - none
     - 0
     - 2,631
     - :doc:`r12-top-drc-and-ir`
   * - R14
     - echo_canceller
     - e415823
     - sign-off PASS
     - +82.1
     - 0
     - +24.7
     - none
     - 0
     - 2,631
     - :doc:`r12-top-drc-and-ir`
   * - R15
     - pair_slice-eco
     - b882b07
     - sign-off (equivalence undecided)
     - +16.0
     - 0
     - +20.5
     - none
     - 0
     - 6,529
     - :doc:`r12-top-drc-and-ir`
   * - R16
     - pair_slice-eco
     - ac623be
     - sign-off PASS
     - +16.0
     - 0
     - +20.5
     - none
     - 0
     - 6,529
     - :doc:`r12-top-drc-and-ir`
   * - R17
     - all three, late change
     - a36c16f
     - own checks
     - +20.1 (flat)
     - 0
     - +17.9 (flat)
     -
     -
     -
     - :doc:`r12-top-drc-and-ir`
   * - R18
     - echo_canceller
     - 2426edb
     - sign-off (function group not run)
     - +69.0
     - 0
     - +26.0
     - 1 edge, 1 track
     - 0
     - 2,623
     - :doc:`r18-top-pin-order`
   * - R19
     - echo_canceller-eco
     - 310c0e0
     - sign-off PASS
     - +68.9
     - 0
     - +26.0
     - 1 edge, 1 track
     - 0
     - 2,623
     - :doc:`r18-top-pin-order`
   * - R20
     - both revisions, every level
     - fd729b9
     - clean make signoff, PASS
     - +15.3 / +31.9 / +69.0; eco +16.0 / +68.9
     - 0
     - +20.5 / +18.1 / +26.0; eco +20.5 / +26.0
     - 1 edge, 1 track (top)
     - 0
     - as R12, R16, R18
     - :doc:`r20-clean-signoff`
   * - R21
     - far_echo
     - 49fa44c
     - sign-off with release bars, PASS
     - +31.9
     - 0
     - +18.1
     - none
     - 0
     - 5,107
     - :doc:`r20-clean-signoff`
   * - R22
     - both revisions, every level
     - 6671ccc
     - release run, make signoff with release bars, PASS
     - +15.3 / +31.9 / +69.0; eco +16.0 / +68.9
     - 0
     - +20.5 / +18.1 / +26.0; eco +20.5 / +26.0
     - 1 edge, 1 track (top)
     - 0
     - as R20
     - :doc:`r22-release`
   * - R23
     - every level of both revisions
     - 6671ccc
     - DRC alone, further draws of windows on R22's layouts, PASS
     -
     -
     -
     -
     - 0
     - as R22
     - :doc:`r22-release`
   * - R24
     - every level, base revision
     - 62a7bc9
     - release 1.0's layouts rebuilt, sign-off power check alone (``power_mw`` equal to R22's)
     -
     -
     -
     -
     -
     - as R22
     - :doc:`r24-power-diagnosis`
   * - R25
     - every level, trials in copies of the tree
     - 6e87625 to 4f7f515
     - flow settings, clock gates and outlines for power, judged by the router's estimate and,
       for slA, farA and rc1, the sign-off power check alone
     - rc1 final: +8.5 / +3.8 / +6.1
     - 0
     - rc1 final: +13.8 / +9.6 / +5.0
     -
     -
     - rc1: 6,300 / 4,874 / 2,590
     - :doc:`r25-power-trials`
   * - R26
     - both revisions, every level
     - 702aa94 (record file 0065c2a, then 452cdd4)
     - first release run of 1.1, make signoff with release bars, FAIL: partitions on the record
       file alone, the top on DRC and static drop, the late change on setup and slew
     - +19.8 / +11.1 / +24.6; eco -43.1
     - 0
     - +13.4 / +8.5 / +8.7
     -
     - top: 455 (power grid)
     - 6,202 / 4,800 / 2,440
     - :doc:`r26-release-1-1`
   * - R27
     - ``pair_slice-eco``
     - 14655d6 (script), a base layout of R26's content
     - whole sign-off without release bars, FAIL on slew at the decode's last gate
     - +19.8
     - 0
     - +13.4
     -
     -
     - 6,206
     - :doc:`r26-release-1-1`
   * - R28
     - both revisions, every level
     - 5923058
     - release run of 1.1, make signoff with release bars, stopped during the tops' sign-off:
       the three partitions PASS; the final netlist's late-change equivalence undecided at its
       30 minute budget
     - +19.8 / +11.1; eco +19.8
     - 0
     - +13.4 / +8.5; eco +13.4
     -
     - 0
     - 6,202 / 4,800; eco 6,207
     - :doc:`r28-release-1-1`
   * - R29
     - both revisions, every level
     - daea28b
     - release run of 1.1, make signoff with release bars, PASS at every level of both revisions, every own check and both hand-off manifests; release 1.1
     - +19.8 / +11.1 / +15.6; eco +19.8 / +15.6
     - 0
     - +13.4 / +8.5 / +11.5; eco +13.4 / +11.5
     -
     - 0
     - 6,202 / 4,800 / 2,420; eco 6,207
     - :doc:`r28-release-1-1`
   * - R30
     - both revisions, every level
     - 9330fcd
     - first release run of 1.2, stopped at the slice's global routing (GRT-0116 at the gap
       between macros 5 and 6); far echo to GDS
     - far echo +11.4 (flow)
     -
     - far echo +7.4 (flow)
     - 137% near (96.9, 31.9) um
     -
     -
     - :doc:`r30-release-1-2-trials`
   * - R31
     - both revisions, every level
     - a255585
     - second release run of 1.2, spares clear of the macro channels; stopped at the same place
     - far echo +15.6 (flow)
     -
     - far echo +11.4 (flow)
     - 137% near (96.9, 31.9) um
     -
     -
     - :doc:`r30-release-1-2-trials`
   * - R32
     - both revisions, every level
     - 7a891b3
     - release bars in the working checkout, rows in the macro row's gaps cut: every level to
       GDS and sign-off; failed gatesim (far echo, tops: the stale-sum assertion at 1 ns under
       random start values), levels and record
     - +12.0 / +29.9 / +30.2; eco +12.0 / +30.2
     - 0
     - +12.7 / +11.5 / +13.6; eco +12.7 / +13.6
     - none
     - 0
     - 6,286 / 4,896 / 2,483; eco 6,292
     - :doc:`r30-release-1-2-trials`
   * - R33
     - both revisions, every level
     - faf4501
     - release run of 1.2: PASS at every level of both revisions and every own check; make
       handoff failed on the spare flops' clock pins in the constraint reading check
     - +12.0 / +29.9 / +30.2; eco +12.0 / +30.2
     - 0
     - +12.7 / +11.5 / +13.6; eco +12.7 / +13.6
     - none
     - 0
     - 6,286 / 4,896 / 2,483; eco 6,292
     - :doc:`r33-release-1-2`
   * - R34
     - both revisions, every level
     - 1acd518
     - release run of 1.2, make signoff with release bars, PASS at every level of both
       revisions, every own check and both hand-off manifests; release 1.2
     - +12.0 / +29.9 / +30.2; eco +12.0 / +30.2
     - 0
     - +12.7 / +11.5 / +13.6; eco +12.7 / +13.6
     - none
     - 0
     - 6,286 / 4,896 / 2,483; eco 6,292
     - :doc:`r33-release-1-2`
   * - R35
     - echo_canceller, echo_canceller-eco
     - 3ade5a8
     - the top laid out again with the mended handshakes, and recording runs of both tops
       (bench, size, placement, routing, power, slack, constrained, exceptions, goals, frozen);
       no full sign-off
     - +2.0; eco +2.0
     - 0
     - +10.2; eco +10.2
     - none
     - 0
     - 2,379
     - :doc:`r35-handshake-mends`
   * - R36
     - both revisions, every level
     - 6a996dd
     - release run of 1.3, make signoff with release bars, PASS at every level of both
       revisions, every own check and both hand-off manifests; release 1.3
     - +12.0 / +29.9 / +2.0; eco +12.0 / +2.0
     - 0
     - +12.7 / +11.5 / +10.2; eco +12.7 / +10.2
     - none
     - 0
     - 6,286 / 4,896 / 2,379; eco 6,292
     - :doc:`r36-release-1-3`
   * - R37
     - echo_canceller, echo_canceller-eco
     - 2b7f8f1
     - the top laid out again with the kept command operands, and full recording runs of both
       tops (every check but ``levels``, which needs the partitions' runs)
     - +34.6; eco +34.6
     - 0
     - +14.8; eco +14.8
     - none
     - 0
     - 2,495
     - :doc:`r37-command-operands`
   * - R38
     - both revisions, every level
     - 79410a9
     - release run of 1.4, make signoff with release bars, PASS at every level of both
       revisions, every own check and both hand-off manifests; release 1.4
     - +12.0 / +29.9 / +34.6; eco +12.0 / +34.6
     - 0
     - +12.7 / +11.5 / +14.8; eco +12.7 / +14.8
     - none
     - 0
     - 6,286 / 4,896 / 2,495; eco 6,292
     - :doc:`r38-release-1-4`
   * - R39
     - both revisions, every level
     - ee32d48
     - slice bench at the slice's ports and its planted fault; make signoff with release bars:
       PASS at every level of both revisions, the late change's final equivalence out of its
       budget, so not a clean release run
     - +12.0 / +29.9 / +34.6; eco +12.0 / +34.6
     - 0
     - +12.7 / +11.5 / +14.8; eco +12.7 / +14.8
     - none
     - 0
     - 6,286 / 4,896 / 2,495; eco 6,292
     - :doc:`r39-slice-bench`

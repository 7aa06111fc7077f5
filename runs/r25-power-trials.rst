R25: trials of the power fixes
==============================

R25 is a set of layouts built in copies of the tree, each with one group of the fixes that R24
pointed to, and judged by the router's power estimate on the port trace of the workload
(``report_power_profile`` on the final layout and its extracted wires, typical corner). The
estimate reads the partitions' logic power 4 to 10% above the sign-off figure, most of it in the
other logic, so a trial's gain is read against the estimate of release 1.0's layout. The
candidates that decided the release were then measured by the sign-off command's power check
alone (``--only power``, each with its own output folder). Every trial ran at two or three
threads; release 1.0's far-echo layout rebuilt at two threads gave the same estimate as at four.

Flow settings
-------------

.. list-table:: Far-echo partition, RTL of release 1.0 (estimated logic power, mW)
   :header-rows: 1

   * - Trial
     - Change, on top of the row above
     - Logic
     - Flops
     - Clock tree
     - Hold buffers
     - Final setup (ps)
   * - E0
     - release 1.0's flow
     - 17.40
     - 5.19
     - 2.52
     - 0.69 (4,040)
     - +17.5
   * - E1
     - placement, clock tree and repairs priced by the workload's power
     - 16.62
     - 4.96
     - 2.38
     - 0.49 (3,122)
     - +15.3
   * - E2
     - hold margin on global routes 18 ps, not 30
     - 16.41
     - 4.96
     - 2.39
     - 0.29 (1,718)
     - +27.9
   * - E3
     - clock leaves aimed at 55 ps, not the libraries' 37.5 ps
     - 16.32
     - 4.97
     - 2.04
     - 0.32 (1,935)
     - +22.3
   * - E4
     - slack left after setup repair given to power
     - 16.18
     - 4.95
     - 2.04
     - 0.31 (1,913)
     - +23.1

Two more settings were tried on E4 and dropped. Power priced at twice the area (E5) gave 16.22 mW
and left 7.9 ps of setup. Clock leaves at 65 ps (E6) gave 16.13 mW: the tree lost 0.08 mW, the
flops gained 0.06 mW from the slower edges, and the slowest leaf reached 62 ps at the slow
corner, close to the 60 ps that sign-off allows at the typical one. The same settings took the
slice's estimate from 23.65 to 22.32 mW (S4) and the top's from 5.32 to 4.93 mW (T4).

Clock gates and outlines
------------------------

The flow settings alone left each partition about 3% short, so the register groups of R24 that
hold their value got clock gates in the RTL. The first layout of all three (cand1) took the
far-echo partition to 15.87 mW, but its gates' subtrees took back 0.43 mW of the tree's saving,
and the slice's detailed routing did not converge (6,055 violations, still 206 after twelve
iterations, in one spot below the macro row at the memories' pins). Its final utilization had
also fallen to about 50% in both partitions, the edge of their bands, because the netlists were
smaller and the layouts grew less than the 15% that the floorplans allowed.

.. list-table:: Trials with the clock gates
   :header-rows: 1

   * - Trial
     - Level and change
     - Logic (mW)
     - Final utilization
     - Final setup (ps)
   * - slA
     - slice, outline from 12% growth (154.1 um wide)
     - 21.12, sign-off 19.34
     - 51.8%
     - -9.8, +6.0 after a repair of the routed layout
   * - slD
     - slice, outline from 18% growth (161.1 um)
     - 20.98
     - 49.3%
     - +18.1
   * - slF
     - slice, outline from 14% growth (156.4 um)
     - 20.92
     - 50.3%
     - +17.6
   * - farA
     - far echo, height from 12% growth (76.14 um)
     - 15.79, sign-off 15.08
     - 52.9%
     - +22.3
   * - farB
     - farA, hold margin 14 ps and power recovery after routing
     - 15.57
     - 52.4%
     - +3.8
   * - farC
     - farB, clock leaves at 60 ps
     - 15.63
     - 52.8%
     - +30.5

slA and slD both routed clean, so the narrower outline did not cause cand1's failure, which did
not come back. slA missed setup by 9.8 ps on paths from the coefficient words into the fine
sums, whose registers now sit on a gated branch of the tree; the router's repair of the routed
layout closed them in 24 seconds. The flow therefore sizes the outlines from 12% growth, keeps 4
ps of hold margin on the global routes in the partitions, and repairs setup on the extracted
wires with 5 ps kept and the rest given to power.

Candidate
---------

rc1 is the tree of the release run but for the top's hold margin on global routes, which it
kept at 14 ps: its top then read 5.0 ps of hold on the extracted wires, 9 ps less than on the
global routes, so the top keeps 22 ps there.

.. list-table:: rc1, sign-off power check alone (logic power, mW)
   :header-rows: 1

   * - Level
     - Release 1.0
     - rc1
     - Goal
   * - ``pair_slice``
     - 21.52
     - 18.92
     - 19.36
   * - ``far_echo``
     - 16.66
     - 14.88
     - 15.00
   * - ``echo_canceller``
     - 5.78
     - 3.36
     - 5.20

The far-echo partition meets its goal by 0.12 mW. Of the classes, its flops fell by 1.00 mW,
its repair buffers by 0.50 and its hold buffers by 0.36, while the gates' subtrees, the
synthesis inverters and the other logic took back 0.33 mW together. rc1's sign-off slack and
electrical checks passed in both partitions (``--only slack,clocks,electrical``; the run listed
no clocks item). The late change's script applied to rc1's routed slice, and its top was
rebuilt, but its equivalence check found a difference at a memory's write enable: the script
took the polarity of each update gate from a list written for release 1.0's netlist, and the new
netlist gives the coarse gate's complement. The script now reads the polarity from the gate's
Liberty function; with it, the check of the reference netlist against the patched RTL ended
undecided at its 30 minute budget.

What was not measured
---------------------

The estimates of the trials come from a simulation of the router's own, not the sign-off
command's. No trial but rc1 was timed by sign-off, and none ran the mutants, which the RTL's own
checks ran on each level's gates before the layouts.

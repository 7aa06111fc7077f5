# Jacamar-EC: echo and NEXT canceller

Jacamar-EC is the echo and NEXT canceller of one port of a quad-port 10GBASE-T PHY, taken from
RTL to GDS in the ASAP7 kit at 1.067 GHz. The block takes one 10-bit ADC sample per pair in every
cycle, drives a 7-bit cancellation DAC ahead of the ADC from a coarse replica of the echo and
NEXT, and gives a 12-bit cancelled sample per pair after a fine canceller, a filter on the DAC's
truncation error and a far-echo canceller. All coefficients adapt by delayed LMS. It is built in
three levels: the top `echo_canceller`, the partition `pair_slice` placed four times, and the
partition `far_echo`.

![Layout of echo_canceller: four slices, the far-echo partition and the PLL keep-out](doc/images/echo_canceller_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the testbench and reference model in
[doc/verification.rst](doc/verification.rst), the partition budgets in
[doc/budgets.rst](doc/budgets.rst), and the runs in [runs/README.rst](runs/README.rst).

## Status

Release 1.4 (commit 79410a9, release run R38) is the signed-off release. Both revisions give
SIGNOFF PASS with the release bars at every level, every own check passed in the same run, and
`make handoff` passed in its checkout ([runs/r38-release-1-4.rst](runs/r38-release-1-4.rst)).
The function, the clock, the targets and the logic power goals are 1.3's. Release 1.4 mends
one fault of the top's command handling after a core reset, in both revisions: a command sent
again after the reset keeps the `COEF_SELECT`, `COEF_DATA` and `METER_CONTROL` of the set that
first carried it, so operands written once `STATUS` [2:0] reads 0 go with the next command. In
1.3 the command run again took the live registers, and a coefficient write could be lost and
another tap written. The new bench run `reset_operands` fails on 1.3's RTL and passes on 1.4's
([runs/r37-command-operands.rst](runs/r37-command-operands.rst)). The specification now states
the core-reset rule by the state of `STATUS` [2] at the last ring edge before the fall, and the
far-echo window move as the design does it: the estimate is held from one window sample before
the updates, and resumes one window sample before them.

The partitions' layouts are 1.3's byte for byte; the top was synthesized and laid out again by
the same flow, with no ECO on a routed database and no metal-only change, so no ECO or
metal-change script belongs to this release, and none from an earlier release is left in the
tree. The top's setup margin is +34.6 ps (1.3: +2.0 ps), with the same floorplan and flow (see
*Open*). The layout picture above is of 1.4's top. Main after 79410a9 changes no RTL, constraint,
flow script or layout. It adds the script that writes the sign-off excerpts
(`scripts/run_excerpts.py`) and a bench of the slice alone at its ports (`tests/slice_tb.sv`,
*Slice at its ports* in [doc/verification.rst](doc/verification.rst)). The top's bench cannot
see a slice's command done strobe while the slice is in reset, since the top's command
sequencer is in reset around it; the new bench judges that strobe, the commands' reads and the
clear at the slice's ports. `make slice-check` runs it on both revisions (an own check of
`make signoff` and a CI step), both slice configurations list it as an extra bench for their
mutant and coverage checks, and the slice's sign-off plants the fault that it catches (the
command done register left out of the reset), which every run of the top's bench passes. The
release-bars run R39 of ee32d48 gave SIGNOFF PASS at the three partition levels, and the late
change's final equivalence check ran out of its budget there
([runs/r39-slice-bench.rst](runs/r39-slice-bench.rst) says what else finished), so no run
of this main is a clean release run yet; release 1.4 stays 79410a9.

Release 1.3 (commit 6a996dd, release run R36) stays buildable from its commit. Both revisions
give SIGNOFF PASS with the release bars at every level, every own check passed in the same run,
and `make handoff` passed in its checkout ([runs/r36-release-1-3.rst](runs/r36-release-1-3.rst)).
Release 1.3 mends the top's two clock-domain handshakes, in both revisions:

- a command whose `STATUS` [2] is 1 at the last ring edge before a core reset falls runs after
  the reset, ahead of any command written since, and one whose [2] had cleared does not run
  again (1.3 sends it with the live operands, which 1.4 mends);
- a ring reset runs no earlier set, command or gain load: the core applies the defaults, within
  four ring cycles after the reset ends;
- the ring side never captures the status snapshot while the core reloads it, since only a ring
  reset restarts the status handshake (no capture within 20 ns of a reload in the handshake
  check's sweeps of both resets).

The bench runs `reset_command` and `reset_settings` and the own check `make handshake-check`
fail on 1.2's RTL and pass on 1.3's ([runs/r35-handshake-mends.rst](runs/r35-handshake-mends.rst)).
1.3's partitions are 1.2's byte for byte, and its top's setup margin is +2.0 ps.

Release 1.2 (commit 1acd518, release run R34) stays buildable from its commit. Both revisions give
SIGNOFF PASS with the release bars at every level, every own check passed in the same run, and
`make handoff` passed in its checkout ([runs/r33-release-1-2.rst](runs/r33-release-1-2.rst)).
The function, the clock, the targets and 1.1's logic power goals are unchanged. Release 1.2
adds:

- spare cells at every level, in groups of 19 cells on a grid (*Spare cells* in the plan, and
  *Change provisions* in the integration guide), checked at every placement;
- every clock gate's test enable on `scan_en`, so scan capture loads exactly what a functional
  edge loads, with `make capture-check` and a planted fault that the far-echo partition's
  sign-off sees fail;
- an assertion in the slice's RTL that no stale sum behind the adder trees' clock gate reaches
  a port, with a planted fault that the slice's sign-off sees fail, and two bench runs
  (`settings_reset`, `coarse_delay`) that catch the top's mutants 99 and 3;
- a routing stage that prints whether the routed-layout setup repair ran, and stops when it is
  expected and the router lacks it;
- a slice floorplan whose macro row keeps no rows in the gaps between macro pairs, where 1.2's
  first placements overfilled a 5 um mouth and global routing failed (R30 and R31; R32 routed
  with the fix, [runs/r30-release-1-2-trials.rst](runs/r30-release-1-2-trials.rst));
- a run record that names every level's worst setup and hold path.

| Spare fabric (1.2, R34) | Slice | Far echo | Top |
|---|---|---|---|
| Groups, grid pitch | 24, 26 um | 20, 26 um | 10, 52 um |
| Spare cells and ties, share of synthesized cells | 456 and 24, 1.1% | 380 and 20, 1.2% | 190 and 10, 1.7% |
| Farthest free row point from a group | 35.3 um | 40.7 um | 245.4 um |

Release 1.1 (commit daea28b, release run R29) takes a tenth off the logic power (power less the
memories') of every level at the same clock, function and targets, and mends three faults of
1.0's hand-off. Both revisions give SIGNOFF PASS with the release bars at every level, every own
check passed in the same run, and `make handoff` passed in its checkout
([runs/r28-release-1-1.rst](runs/r28-release-1-1.rst)). See
[runs/r24-power-diagnosis.rst](runs/r24-power-diagnosis.rst) for where the power went and
[runs/r25-power-trials.rst](runs/r25-power-trials.rst) for the trials. The power came from
clock gates behind the wrapper on register groups that hold their value on the workload (the
loop-delay meter, the settings and status registers, the symbol and error histories, the
filters' adder trees, the far-echo window and products), from placement, clock tree and repairs
priced by the workload's activity, from a hold margin set by the measured difference between
global routes and extracted wires, from clock leaves aimed at 55 ps, and from slack given back
to power after setup repair. The outlines shrank with the netlists: each partition keeps its
utilization, and the top follows. Release 1.0 (commit 6671ccc, run R22) stays buildable from its
commit.

Figures of 1.4 below are from R38 (commit 79410a9), those of 1.3 from R36 (commit 6a996dd), those of 1.2 from R34 (commit 1acd518),
those of 1.1 from R29 (commit daea28b) and those of 1.0 from R22 (commit 6671ccc). `far_echo` is the same partition in both revisions
of each release.

| Figure | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| Logic power (power less the memories') | at most 19.36, 15.00, 5.20 mW (1.1's goals) | slice 21.52, far echo 16.66, top 5.78 mW | slice 18.92, far echo 14.88, top 3.39 mW; late-change slice 18.97, top 3.39 mW | slice 18.87, far echo 14.73, top 3.50 mW; late-change slice 18.90, top 3.50 mW | slice 18.87, far echo 14.73, top 3.34 mW; late-change slice 18.90, top 3.34 mW | slice 18.87, far echo 14.73, top 3.47 mW; late-change slice 18.90, top 3.47 mW |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.937 ns | slice +15.3 ps, far echo +31.9 ps, top +69.0 ps; flat +20.1 ps | slice +19.8 ps, far echo +11.1 ps, top +15.6 ps; flat +6.4 ps | slice +12.0 ps, far echo +29.9 ps, top +30.2 ps; flat +5.4 ps | slice +12.0 ps, far echo +29.9 ps, top +2.0 ps; flat +5.4 ps | slice +12.0 ps, far echo +29.9 ps, top +34.6 ps; flat +5.4 ps |
| Hold at FF, 8 ps uncertainty | met | slice +20.5 ps, far echo +18.1 ps, top +26.0 ps; flat +17.9 ps | slice +13.4 ps, far echo +8.5 ps, top +11.5 ps; flat +9.6 ps | slice +12.7 ps, far echo +11.5 ps, top +13.6 ps; flat +11.4 ps | slice +12.7 ps, far echo +11.5 ps, top +10.2 ps; flat +9.1 ps | slice +12.7 ps, far echo +11.5 ps, top +14.8 ps; flat +11.4 ps |
| Symbol in to DAC code out | at most 6 cycles | 5 | 5 (bench workload) | 5 (bench workload) | 5 (bench workload) | 5 (bench workload) |
| Throughput | 1 sample per pair per cycle | 1.0 | 1.0 (bench workload) | 1.0 (bench workload) | 1.0 (bench workload) | 1.0 (bench workload) |
| Cell area (sign-off placement) | | slice 6,524, far echo 5,107, top 2,631 um2 | slice 6,202, far echo 4,800, top 2,420 um2 | slice 6,286, far echo 4,896, top 2,483 um2 (spares included) | slice 6,286, far echo 4,896, top 2,379 um2 (spares included) | slice 6,286, far echo 4,896, top 2,495 um2 (spares included) |
| Synthesized cells | about 117,000 placed in all | slice 42,827, far echo 33,435, top 11,522 | slice 41,914, far echo 32,955, top 11,234 | slice 41,914, far echo 32,955, top 11,228 | slice 41,914, far echo 32,955, top 11,275 | slice 41,914, far echo 32,955, top 11,211 |
| Placed cells with spares (without spares and their ties) | | not recorded | not recorded | slice 49,608 (49,128), far echo 38,708 (38,308), top 18,753 (18,553) | slice 49,608 (49,128), far echo 38,708 (38,308), top 18,548 (18,348) | slice 49,608 (49,128), far echo 38,708 (38,308), top 18,592 (18,392) |
| Spare cells (ties) | | none | none | slice 456 (24), far echo 380 (20), top 190 (10) | as 1.2 | as 1.2 |
| SLVT share of the placed cells | at most 35% | slice 18.7%, far echo 28.1%, top 8.6% | slice 5.6%, far echo 13.0%, top 0.1% | slice 5.0%, far echo 14.6%, top 0.1% | slice 5.0%, far echo 14.6%, top 0.1% | slice 5.0%, far echo 14.6%, top 0.1% |
| Utilization (cells over core less macros, final layout) | slice 52%, far echo 53%, each within 2 points | 52.1%, 52.7% | 51.4%, 52.4% | 51.8%, 53.5% | 51.8%, 53.5% | 51.8%, 53.5% |
| Outline (die) | ceilings from 1.0's placed trial | slice 15,376, far echo 13,641, top 112,021 um2 | slice 14,909 (156.87 x 95.04 um), far echo 13,099 (167.29 x 78.30 um), top 109,792 um2 (524.02 x 209.52 um) | as 1.1 | as 1.1 | as 1.1 |
| Top channels | at most 12 um | 11.88 um between partitions, 8.64 between rows, 7.18 above the keep-out | 11.61 um between partitions, 6.48 between rows, 8.34 above the keep-out | as 1.1 | as 1.1 | as 1.1 |
| Static IR drop (estimate, typical memory power) | 1% a partition, 2% the top, 3% in all | slice 0.94%, far echo 0.60%, top 0.84% | slice 0.61%, far echo 0.60%, top 0.98% (late change 0.99%); top and slice 1.59% | slice 0.65%, far echo 0.66%, top 1.00% (late change 1.01%); top and far echo 1.67% | slice 0.65%, far echo 0.66%, top 1.00% (late change 1.01%); top and far echo 1.67% | slice 0.65%, far echo 0.66%, top 1.00% (late change 1.01%); top and far echo 1.67% |
| Clock slew at the registers, typical | at most 60 ps | | slice 39.7, far echo 42.0, top 35.2 ps | slice 33.9, far echo 37.8, top 36.3 ps | slice 33.9, far echo 37.8, top 33.4 ps | slice 33.9, far echo 37.8, top 32.4 ps |
| DRC, LVS | clean | clean at every level | clean at every level (DRC on the drawn sample of windows) | clean at every level (DRC on the drawn sample of windows) | clean at every level (DRC on the drawn sample of windows) | clean at every level (DRC on the drawn sample of windows) |
| Late change | at most 200 cells added or moved; clock tree, macros, pins and grid frozen | 34 cells added, none moved | 50 cells added, none moved; frozen table and grid check pass | 48 cells added, none moved; frozen table and grid check pass | 48 cells added, none moved; frozen table and grid check pass | 48 cells added, none moved; frozen table and grid check pass |

The static drop of the top counts each 64x64 memory at 1.5 mW and each 256x32 memory at 0.8 mW,
as the requirements assume; the partitions' own analyses count those figures on top of the
memories' Liberty power, five times as much, and pass all the same (see the plan's *Power grid*).

The design is larger than its estimate because every slice rewrites all of its coefficient words
in every cycle; the sizing record in [runs/r01-first-synthesis.rst](runs/r01-first-synthesis.rst)
explains it and the choice of 25 fine taps (48 macros in the block, against 52 at 30 taps).

### Releases

The repository carries no tags. Each release is the commit below, with the run that proves it.

| Release | Commit | Proof |
|---|---|---|
| RTL and testbench passing | 2d62bfd | R06: the twelve bench runs, coverage and the mutants' bars at every level but the far-echo partition's, whose bars were met by the bench of d794257 (R09) |
| Outlines frozen from a placed trial | 8a3ce7a | R07: every level routed in the frozen outlines, after the top's placed trial R04 |
| Base revision signed off | fd729b9 | R20, one clean `make signoff` (earlier whole runs R12 and R14 at e415823) |
| Late-change revision signed off | fd729b9 | R20, the same run (earlier whole runs R16 and R19) |
| 1.0 | 6671ccc | R22, one clean `make signoff SIGNOFF_FLAGS=--release` of both revisions, own checks included, and `make handoff` in the same checkout ([runs/r22-release.rst](runs/r22-release.rst)) |
| 1.1 | daea28b | R29, one clean `make signoff SIGNOFF_FLAGS=--release` of both revisions, own checks included, and `make handoff` in the same checkout; an earlier release run of the design, R28 (5923058), was stopped after the late change's final equivalence ran out of its budget, and R26 (702aa94) failed on the top's grid and the late change's script ([runs/r28-release-1-1.rst](runs/r28-release-1-1.rst), [runs/r26-release-1-1.rst](runs/r26-release-1-1.rst)) |
| 1.2 | 1acd518 | R34, one clean `make signoff SIGNOFF_FLAGS=--release` of both revisions, own checks included, and `make handoff` in the same checkout; R33 (faf4501) passed the same sign-off, and its hand-off failed on the spare flops' clock pins in the constraint reading check ([runs/r33-release-1-2.rst](runs/r33-release-1-2.rst)); R30 and R31 stopped at the slice's global routing ([runs/r30-release-1-2-trials.rst](runs/r30-release-1-2-trials.rst)) |
| 1.3 | 6a996dd | R36, one clean `make signoff SIGNOFF_FLAGS=--release` of both revisions, own checks included (the handshake timing check among them), and `make handoff` in the same checkout; the top's layouts are those of R35's flow run on the mended RTL, and the partitions' those of 1.2 ([runs/r36-release-1-3.rst](runs/r36-release-1-3.rst)) |
| 1.4 | 79410a9 | R38, one clean `make signoff SIGNOFF_FLAGS=--release` of both revisions, own checks included, and `make handoff` in the same checkout; the top's layouts are those of R37's flow run on the RTL with the kept command operands, and the partitions' those of 1.2 and 1.3 ([runs/r38-release-1-4.rst](runs/r38-release-1-4.rst)) |

### Memory models

The two memory types, `fakeregfile_64x64` and `fakeram7_256x32`, have one Liberty view each,
characterized at one typical condition (0.7 V, 25 C), and sign-off reads that same view at SS, TT
and FF. Every slack of a path through a memory pin, the memories' power and the static drops
that follow from that power are therefore estimates. The sign-off slacks in the table above are on
paths that pass no memory pin.

The partitions' constraints give each memory type that they place a cell-delay derate of 10% (0.90 early, 1.10
late) in place of the 5% on other cells and on wires. The sign-off runs R12 and R16 applied it at
all three corners, as their effective constraints show, and the constraints check requires 10%
on an instance that has only a typical view. The derate is set with `-cell_delay`, so it scales
the memories' clock-to-output arcs; their setup and hold times are used as the typical view gives
them. No memory is placed at the top, and every partition port has its own register, so no path
at the top passes a memory pin.

| Worst slack through a memory pin (R12, R16) | Slice | Far echo | Late-change slice |
|---|---|---|---|
| Setup at SS into a memory (read address, write data) | +315.1 ps | +466.6 ps | +313.6 ps |
| Setup at SS from a memory's read data | +637.8 ps | +620.7 ps | +637.8 ps |
| Hold at FF into a memory's write data | +22.2 ps | +21.5 ps | +22.2 ps |

The hold margins into the memories' write pins are within 4 ps of each level's worst hold, and
they rest on the typical view's hold times, which no derate covers.

### Open

- The top's setup margin (+34.6 ps in 1.4, +2.0 ps in 1.3, +30.2 ps in 1.2) moves with each
  new netlist's placement. In 1.3 its worst path carried a `COEF_DATA` bit from the settings
  register in the middle channel to slice A's configuration pins on that slice's far edge,
  about 250 um away, through an inverter and eleven repair buffers. That wire is still in the
  floorplan; a copy of the register near each slice column, or slices A and C mirrored, would
  take it off the path, and neither was tried. 1.4's worst paths are inside the loop-delay
  meter.
- A command whose clear and a core reset fall in the same ring cycle, within a synchronizer's
  aperture of the edge, may be judged one cycle either way; the bench places every fall away from
  a ring edge.
- The slices' setup margin fell from +19.8 ps (1.1) to +12.0 ps. Its worst path, in the
  truncation filter, has 22 cells and a launch clock 61 ps later than its capture clock (the
  run record names every level's worst paths). Flat timing leaves +5.4 ps on the same path.
- The far-echo partition meets its logic power goal by 0.27 mW (14.73 against 15.00 mW).
- The slice's gate on the filters' adder trees, which opens with the slice's `ready`, lets
  those registers go stale while the slice is not ready. The assertion that no stale sum is
  selected holds in every bench run and fails on a planted fault, but it is a simulation check:
  no formal check against release 1.0's RTL finished.
- Mutants, at b119444 and, for the tops, in R38 (see [doc/verification.rst](doc/verification.rst)):
  both tops 29 of 30 and 17 of 20 (survivors 12, 97, 98, 103; 12 is 1.2's 11 and 103 is 1.3's
  102 under new numbers), the slices 28 of 30 and 19 of 20 (the late-change slice 18 of 20 in
  R38, and both slices 18 of 20 in R39, the added survivor being the change argued as the
  slice's 94), the far-echo partition 29
  of 30 and 15 of 20; every survivor has a written argument of equivalence, and no run proves
  one.
- `reset_operands` does not judge a read command's operand after a core reset, since every tap
  reads 0 after the reset whichever tap the read names.
- The top's spares hold 1.7% of its cells, above the plan's 1%, and leave its channels 245 um
  from a group at most. The far-echo partition's macro row leaves its middle 40.7 um from a
  group, beyond the plan's 36 um.
- The late change's equivalence checks pass only with both syntheses' stages as hints and need
  15 to 21 minutes on a loaded machine (R29), against a budget of 60; the first release run of
  this design, R28, was stopped after the final netlist's check ran out of the earlier 30. In
  R39 the final netlist's check ran out of the 60 minutes (no answer, exit 2) beside the three
  partitions' sign-off runs, whose coverage and mutant checks now also run the slice bench, and
  a CI run, and again when started by hand beside the tops' runs (R38's ended equivalent in
  18 minutes). Whether load alone explains it was not established, and the check was not run
  on an idle machine; `make signoff` starts it beside the partitions' runs, and that schedule
  was not changed.
- The memories have typical views only (see *Memory models*), so their timing, their power and
  the static drops stay estimates until slow and fast views exist. The memories' setup and hold
  times carry no derate.
- The partitions' own static drop analyses count each memory at its Liberty power plus the
  requirements' figure (see above), so their drops are above what the requirements ask for;
  the top counts the requirements' figure alone.
- Two operating limits of the arithmetic, found with the reference model, are stated in the plan
  (*Operating limits*): the coarse replica's dither floor while it adapts, and the lags between
  the fine taps and the coarse span at long loop delays.
- The DRC of each level runs on a sample of its windows; the command does not report how many
  distinct windows its draws covered together, and the rest stay unchecked. Release 1.4's
  layouts had one draw each, in R38.
- A Liberty view cannot hold the constraints' `-through` and `-to` exceptions, so the top's
  functional views (`make handoff`) keep the clock-to-output arc of `scan_out`, whose setup the
  functional constraints release, and the chip's functional constraints must release it too
  (see *Timing views and modes* in [doc/integration.rst](doc/integration.rst)).

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, KLayout and Verilator. Nothing that the sign-off command checks is re-implemented
here.

## Build

    make synth-LEVEL place-LEVEL gds-LEVEL   # LEVEL: pair_slice, far_echo or echo_canceller
    make eco                                 # the late-change slice, from the routed base slice
    make eco-top                             # the late-change top, from the base top
    make signoff                             # both revisions to GDS, the sign-off command on
                                             # every level, then the project's own checks
    make handoff                             # GDS, LEF, Liberty, netlist, SPEF and SDC of every
                                             # level of both revisions, with a checked manifest
    make bench                               # the seventeen testbench runs
    make slice-check                         # the slice alone at its ports, both revisions

Each stage saves its database under `build/LEVEL/` and runs again only when the content of its
inputs changes. `make signoff` takes about an hour on 15 cores from an empty build folder (63
minutes in R33, 118 in R29). `SIGNOFF_FLAGS=--release` applies the release bars.

## Test

    make ci

runs what CI runs: the sign-off command's design and bench checks at every level, the flow
through global placement of `pair_slice`, the equivalence check of that netlist, the early
sign-off of every level, the floorplan and scan check of the slice and of the top placed over
the partitions' early views (which holds the top's pin order), the slice bench at the slice's
ports on both revisions (`make slice-check`), and last, alone, the mutants of the top.

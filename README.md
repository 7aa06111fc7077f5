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

Release 1.1 (commit daea28b, release run R29) is the signed-off release, and the figures in the
table below are its own. Main holds the work toward release 1.2, which is not signed off at any
level. Its first two release runs, R30 and R31, stopped at the slice's global routing
([runs/r30-release-1-2-trials.rst](runs/r30-release-1-2-trials.rst)), so `make signoff` at the
head of main stops there too. Release 1.2 adds, so far:

- spare cells at every level, in groups of 19 cells on a grid (*Spare cells* in the plan, and
  *Change provisions* in the integration guide), checked at every placement;
- every clock gate's test enable on `scan_en`, so scan capture loads exactly what a functional
  edge loads, with `make capture-check` and a planted fault that the far-echo partition's
  sign-off sees fail;
- a routing stage that prints whether the routed-layout setup repair ran, and stops when it is
  expected and the router lacks it.

| Spare fabric (1.2) | Slice | Far echo | Top |
|---|---|---|---|
| Groups, grid pitch | 24, 26 um | 20, 26 um | 10, 52 um |
| Spare cells, share of synthesized cells | 456, 1.1% | 380, 1.2% | 190, 1.7% |
| Farthest free row point from a group | 35.5 um | 40.7 um | 245.4 um |
| From | placement of R31 | placement of R31 | CI run of eb8307c |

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

Figures of 1.1 below are from R29 (commit daea28b); those of 1.0 are from R22 (commit 6671ccc).
`far_echo` is the same partition in both revisions.

| Figure | Specification | 1.0 | 1.1 |
|---|---|---|---|
| Logic power (power less the memories') | at most 19.36, 15.00, 5.20 mW (1.1's goals) | slice 21.52, far echo 16.66, top 5.78 mW | slice 18.92, far echo 14.88, top 3.39 mW; late-change slice 18.97, top 3.39 mW |
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.937 ns | slice +15.3 ps, far echo +31.9 ps, top +69.0 ps; flat +20.1 ps | slice +19.8 ps, far echo +11.1 ps, top +15.6 ps; flat +6.4 ps |
| Hold at FF, 8 ps uncertainty | met | slice +20.5 ps, far echo +18.1 ps, top +26.0 ps; flat +17.9 ps | slice +13.4 ps, far echo +8.5 ps, top +11.5 ps; flat +9.6 ps |
| Symbol in to DAC code out | at most 6 cycles | 5 | 5 (bench workload) |
| Throughput | 1 sample per pair per cycle | 1.0 | 1.0 (bench workload) |
| Cell area (sign-off placement) | | slice 6,524, far echo 5,107, top 2,631 um2 | slice 6,202, far echo 4,800, top 2,420 um2 |
| Synthesized cells | about 117,000 placed in all | slice 42,827, far echo 33,435, top 11,522 | slice 41,914, far echo 32,955, top 11,234 |
| SLVT share of the placed cells | at most 35% | slice 18.7%, far echo 28.1%, top 8.6% | slice 5.6%, far echo 13.0%, top 0.1% |
| Utilization (cells over core less macros, final layout) | slice 52%, far echo 53%, each within 2 points | 52.1%, 52.7% | 51.4%, 52.4% |
| Outline (die) | ceilings from 1.0's placed trial | slice 15,376, far echo 13,641, top 112,021 um2 | slice 14,909 (156.87 x 95.04 um), far echo 13,099 (167.29 x 78.30 um), top 109,792 um2 (524.02 x 209.52 um) |
| Top channels | at most 12 um | 11.88 um between partitions, 8.64 between rows, 7.18 above the keep-out | 11.61 um between partitions, 6.48 between rows, 8.34 above the keep-out |
| Static IR drop (estimate, typical memory power) | 1% a partition, 2% the top, 3% in all | slice 0.94%, far echo 0.60%, top 0.84% | slice 0.61%, far echo 0.60%, top 0.98% (late change 0.99%); top and slice 1.59% |
| Clock slew at the registers, typical | at most 60 ps | | slice 39.7, far echo 42.0, top 35.2 ps |
| DRC, LVS | clean | clean at every level | clean at every level (DRC on the drawn sample of windows) |
| Late change | at most 200 cells added or moved; clock tree, macros, pins and grid frozen | 34 cells added, none moved | 50 cells added, none moved; frozen table and grid check pass |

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

- The far-echo partition meets its logic power goal by 0.12 mW (14.88 against 15.00 mW).
- Release 1.2 is not signed off. The slice's global routing fails at its RTL (GRT-0116, 137%
  of the tracks wanted near (96.9, 31.9) um, in the 5 um gap between the fifth and sixth
  macros). The spares are not the cause: release 1.2's RTL without them fails at the same
  place, and release 1.1's routes. The macro row's floorplan or the placement beside its gaps
  needs a fix, then one release run of both revisions, the record file, and a run record that
  names every level's worst paths.
- In release 1.1's layouts the clock gates take `test_mode` as test enable, so in scan capture
  every gated register loads in every cycle. Release 1.2's RTL mends that, but no layout of it
  is signed off yet.
- The slice's gate on the filters' adder trees, which opens with the slice's `ready`, lets
  those registers go stale while the slice is not ready: the ports are the same in every cycle
  by the argument in the slice's RTL and by the bench, but no formal check against release
  1.0's RTL finished. Release 1.2 adds a bench assertion that no stale sum is selected, which
  holds in every bench run and fails on a planted fault.
- Mutants that survive on the new gates, from the RTL checks of each level before the layouts:
  the top's 99 (`!core_rst_n` stuck at 1 in the settings gate's enable) changes what
  `core_settings` holds a few cycles before a transfer, and no bench run sees it yet. The
  top's 102 and the slice's 94 only keep a gate open. The bars pass at every level (R29: tops 28 of 30 and 16 of 20, slices 28 of 30
  and 18 of 20, far echo 29 of 30 and 15 of 20). R29's top draw has two further survivors that
  the checks before the layouts did not draw, the top's 3 (a slice's `fine_symbol` bit inverted
  in the regressor hold logic) and 11 (the far-echo window's `read_request` stuck at 1), listed
  in [doc/verification.rst](doc/verification.rst). Release 1.2's bench catches 99 and 3 with
  the runs `settings_reset` and `coarse_delay`, and 11 is argued equivalent; the top's mutant
  check at fbee3bd gives 29 of 30 and 17 of 20.
- The top's spares hold 1.7% of its cells, above the plan's 1%, and leave its channels 245 um
  from a group at most. The far-echo partition's macro row leaves its middle 40.7 um from a
  group, beyond the plan's 36 um.
- The late change's equivalence checks pass only with both syntheses' stages as hints and need
  15 to 21 minutes on a loaded machine (R29), against a budget of 60; the first release run of
  this design, R28, was stopped after the final netlist's check ran out of the earlier 30.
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
  distinct windows its draws covered together, and the rest stay unchecked. Release 1.1's
  layouts had one draw each, in R29.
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
    make bench                               # the twelve testbench runs

Each stage saves its database under `build/LEVEL/` and runs again only when the content of its
inputs changes. `make signoff` takes about two hours on 15 cores (118 minutes in R29; 183 in R22, whose own
checks ran after the tops' sign-off rather than beside it). `SIGNOFF_FLAGS=--release` applies the release bars.

## Test

    make ci

runs what CI runs: the sign-off command's design and bench checks at every level, the flow
through global placement of `pair_slice`, the equivalence check of that netlist, the early
sign-off of every level, the floorplan and scan check of the slice and of the top placed over
the partitions' early views (which holds the top's pin order), and last, alone, the mutants of
the top.

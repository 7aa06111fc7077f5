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

Release 1.0 is commit 6671ccc. Both revisions give SIGNOFF PASS at every level, with the
sign-off command's release bars, in one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit, run R22: `pair_slice`, `far_echo` and the top `echo_canceller` of the
base revision, and `pair_slice-eco` and the top `echo_canceller-eco` of the late-change
revision, each in a whole run of the sign-off command with its outline goal. The project's own
checks pass in the same run: flat timing of the whole hierarchy of both revisions, scan shift
through every chain of both, the four-state reset check, the late change's frozen power grid and
the targets below. `make handoff` in that checkout built the views of both revisions, and both
manifests pass. The release run built every DEF, netlist, parasitic file and timing view byte
for byte equal to the earlier clean run R20 of commit fd729b9. The RTL, the outlines and the
top's pin order are frozen. Run records and report excerpts are in [runs/](runs/README.rst), the
hand-off views are built by `make handoff`, and the integration notes are in
[doc/integration.rst](doc/integration.rst).

Figures below are from R22 (commit 6671ccc) unless another run is named. The two revisions
differ only inside the slice, and `far_echo` is the same partition in both.

| Target | Specification | Base revision | Late-change revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.937 ns | slice +15.3 ps, far echo +31.9 ps, top +69.0 ps; flat +20.1 ps | slice +16.0 ps, top +68.9 ps; flat +19.6 ps | R22 |
| Hold at FF, 8 ps uncertainty | met | slice +20.5 ps, far echo +18.1 ps, top +26.0 ps; flat +17.9 ps | slice +20.5 ps, top +26.0 ps; flat +17.9 ps | R22 |
| Symbol in to DAC code out | at most 6 cycles | 5 | 5 | bench workload, R22 |
| Throughput | 1 sample per pair per cycle | 1.0 | 1.0 | bench workload, R22 |
| SLVT share | at most 35% of cells | slice 18.7%, far echo 28.1%, top 8.6% | slice 18.7%, top 8.6% | targets check, R22 |
| Utilization (cells over core less macros) | slice 52%, far echo 53% | 52.1%, 52.7% | 52.1% | targets check, R22 |
| Outline | frozen at the placed trial | slice 15,376 um2, far echo 13,641 um2, top 112,021 um2 | the same | outline goals, R22 |
| Top channels | at most 12 um | 11.88 um between partitions, 7.18 um above the keep-out; the gap beside the keep-out is the top logic region and holds the loop-delay meter | the same layout | targets check, R22 |
| Routing layers | partitions to M5, top to M7 | met | met | sign-off routing, targets check |
| Static IR drop (estimate, typical memory power) | 1% a partition, 2% the top, 3% in all | slice 0.94%, far echo 0.60%, top 0.84%; 1.78% in all | slice 0.94%, top 0.84%; 1.78% in all | sign-off and targets check, R22 |
| DRC, LVS | clean (no rule beyond a stock block's) | clean at every level | clean at every level | R22 |
| Late change | at most 200 cells added or moved; clock tree, macros, pins and grid frozen | | 34 cells added, none moved; frozen check and grid check pass; the top's own layout unchanged | R22 |
| Cells | about 117,000 placed | 274,837 placed (53,052 a slice, 41,272 far echo, 21,357 top) | 34 more in each slice | targets check, R22; sizing R01 |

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

- The memories have typical views only (see *Memory models*), so their timing, their power and
  the static drops stay estimates until slow and fast views exist. The memories' setup and hold
  times carry no derate.
- The partitions' own static drop analyses count each memory at its Liberty power plus the
  requirements' figure (see above), so their 0.94% and 0.60% are above what the requirements
  ask for; the top counts the requirements' figure alone.
- Eighteen mutants survive in the sign-off's counts (R20, and the same counts in R22): 3 in the slice, 8 in the far-echo
  partition, 2 at the top, and the same 3 and 2 in the late-change slice and top. Each is argued
  in [doc/verification.rst](doc/verification.rst) to change nothing at a port, and the
  sign-off cannot prove that within its time limit; the mutated netlists keep none of the
  registers' names, so no assertion can reach them. The far-echo partition's control mutants
  stand exactly at their 70% bar, with all six survivors among those arguments.
- Two operating limits of the arithmetic, found with the reference model, are stated in the plan
  (*Operating limits*): the coarse replica's dither floor while it adapts, and the lags between
  the fine taps and the coarse span at long loop delays.
- The DRC of each level runs on a sample of its windows (36 of 170 in the slice, 36 of 153 in
  the far-echo partition, 234 of 1,166 at the top, whose sample also covers the partitions'
  areas). Further draws on the release layouts passed with no violation (R23, DRC alone): two
  more at the base top and one at the late-change top, three more in each partition (with the
  `--seed 2` draws of R20's session) and one more in the late-change slice. The command does not
  report how many distinct windows the draws covered together; the rest stay unchecked.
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
inputs changes. `make signoff` takes about three hours on 15 cores (183 minutes in R22, 194 in R20), of
which the own checks take 72 minutes. `SIGNOFF_FLAGS=--release` applies the release bars.

## Test

    make ci

runs what CI runs: the sign-off command's design and bench checks at every level, the flow
through global placement of `pair_slice`, the equivalence check of that netlist, the early
sign-off of every level, the floorplan and scan check of the slice and of the top placed over
the partitions' early views (which holds the top's pin order), and last, alone, the mutants of
the top.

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

The design is not signed off. The base revision's partitions are: `pair_slice` and `far_echo`
each give SIGNOFF PASS in a whole run of the sign-off command (run R09, commit ba73883). The
top's whole run (R10, commit fcb461f) passes every check but its static IR drop and DRC, and the
late-change revision is prepared but not signed off. The RTL and the outlines are frozen
(tag v0.2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0.937 ns | slice +15.3 ps, far echo +31.9 ps, top +89.0 ps; flat +20.1 ps | sign-off R09, R10; flat timing R11 |
| Hold at FF, 8 ps uncertainty | met | slice +20.5 ps, far echo +18.1 ps, top +20.4 ps; flat +17.8 ps | sign-off R09, R10; flat timing R11 |
| Symbol in to DAC code out | at most 6 cycles | 5 | bench workload, R06 |
| Throughput | 1 sample per pair per cycle | 1.0 | bench workload, R06 |
| SLVT share | at most 35% of cells | slice 17.6%, far echo 26.4%, top 6.8% | flow final reports, R07 |
| Utilization (cells over core less macros) | slice 52%, far echo 53% | 52.1%, 52.7% | flow final reports, R07 |
| Top channels | at most 12 um | 11.88 um between partitions; the top logic region beside the keep-out (71.76 um) is left empty by placement (missed) | floorplan and targets checks, R07, R11 |
| Routing layers | partitions to M5, top to M7 | met | sign-off routing, floorplan check |
| Static IR drop | 1% a partition, 2% the top, 3% in all | slice 0.94%, far echo 0.60%, top 7.85% (missed) | sign-off R09, R10 |
| DRC, LVS | clean | partitions 0 markers on their sampled windows; top 945 markers of M4.W.3 inside the partitions' areas (missed); LVS clean at every level | sign-off R09, R10 |
| Cells | about 117,000 placed | 274,302 placed (53,052 a slice, 41,272 far echo, 20,822 top) | R01, R09, R10 |

The design is larger than its estimate because every slice rewrites all of its coefficient words
in every cycle; the sizing record in [runs/r01-first-synthesis.rst](runs/r01-first-synthesis.rst)
explains it and the choice of 25 fine taps (48 macros in the block, against 52 at 30 taps).

### Open

- The top's static IR drop: 7.85% on VDD against its 2% share, at the centre of slice A. Its
  first run dropped 22.7% in rows along the partitions' edges that had no strap above them,
  which commit fcb461f mended. The analysis loads each partition's whole current at one node,
  and whether that or the top's M6 joins to the partitions' straps sets the remaining figure is
  not settled (signoff/pending).
- DRC at the top: 945 markers of one M4 width rule, spread over the partitions' areas in the
  top's sampled windows. The partitions' own runs passed on their smaller samples, so their DRC
  pass is in doubt until the shapes are traced (signoff/pending).
- The top logic region between slice B and the keep-out holds 0.1% of the top's cells, because
  placement put them in the channels beside the partition pins; the region then reads as a
  72 um channel. A placement region for the meter and ring logic is the next change.
- The late-change revision is prepared but not signed off: its RTL patch, test and layout script
  are in [eco/](eco/README.rst). Its script has run on the routed slice, adding 34 cells with no
  base cell moved, and the result is proven equivalent to the patched RTL.
- The project's own checks for scan shift, four-state reset values, flat timing across the
  hierarchy and the targets that the sign-off command does not measure are listed in
  [runs/README.rst](runs/README.rst) with their state.
- Two operating limits of the arithmetic, found with the reference model, are stated in the plan
  (*Operating limits*): the coarse replica's dither floor while it adapts, and the lags between
  the fine taps and the coarse span at long loop delays.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, KLayout and Verilator. Nothing that the sign-off command checks is re-implemented
here.

## Build

    make synth-LEVEL place-LEVEL gds-LEVEL   # LEVEL: pair_slice, far_echo or echo_canceller
    make signoff                             # every level to GDS, then the sign-off command on each
    make bench                               # the twelve testbench runs

Each stage saves its database under `build/LEVEL/` and runs again only when the content of its
inputs changes.

## Test

    make ci

runs what CI runs: the sign-off command's design and bench checks at every level (mutants at the
top), the flow through global placement of `pair_slice`, the equivalence check of that netlist,
the early sign-off of every level, and the floorplan and scan check.

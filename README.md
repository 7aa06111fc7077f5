# Jacamar-EC: echo and NEXT canceller

Jacamar-EC is the echo and NEXT canceller of one port of a quad-port 10GBASE-T PHY, taken from
RTL to GDS in the ASAP7 kit at 1.067 GHz. Each port's block takes one 10-bit ADC sample per pair
in every cycle, drives a 7-bit cancellation DAC ahead of the ADC from a coarse replica of the
echo and NEXT, and gives a 12-bit cancelled sample per pair after a fine canceller, a filter on
the DAC's truncation error and a far-echo canceller. It is built in three levels: the top
`echo_canceller`, the partition `pair_slice` placed four times, and the partition `far_echo`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The table gives each target and the measured figure with the run
that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.937 ns | not yet measured | |
| Hold at FF | met | not yet measured | |
| Symbol to DAC code | at most 6 cycles | 5 by design, not yet measured | |
| Throughput | 1 sample per pair per cycle | not yet measured | |
| SLVT share | at most 35% of cells | not yet measured | |
| Utilization | slice 52%, far echo 53% | not yet measured | |
| Top channels | at most 12 um | not yet measured | |
| Routing layers | partitions to M5, top to M7 | not yet measured | |
| Static IR drop | 3% in all (1% partition, 2% top) | not yet measured | |

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, KLayout and Verilator.

## Test

    make ci

runs what CI runs: the testbench, the flow through global placement of `pair_slice`, the
equivalence check of that netlist and the early sign-off of every level.

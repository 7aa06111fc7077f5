R24: where the logic power of release 1.0 goes
===============================================

R24 rebuilt release 1.0's layouts of the three levels from commit 62a7bc9, whose flow and RTL
are those of 6671ccc, and ran the sign-off command's power check alone on each (``--only power``
with an output folder of its own). The power figures equal R22's to the last digit
(``power_mw`` 88.037, 90.946 and 177.68), so the layouts are R22's. The tables below come from
each run's ``power/instances.tsv`` through ``scripts/power_classes.py``. Logic power is
``power_mw - macro_power_mw``: the memories, and at the top the partitions, are left out. The
workload is the bench's run ``workload``: 12,332 cycles of ``core_clk``, of which 1,506 are the
first reset, 8,000 the case and 2,826 a directed tail with adaptation off, a core reset and
zero symbols.

Power by class
--------------

Cells are classed by their names, which say which step made them, so the split is exact for the
flow's cells. Synthesis's own buffers and inverters are mostly the inverters behind the flops'
QN outputs and inside its logic.

.. list-table:: Logic power of release 1.0 (mW), R24
   :header-rows: 1

   * - Class
     - ``pair_slice``
     - ``far_echo``
     - ``echo_canceller``
   * - Flops
     - 7.38 (3,915)
     - 5.35 (2,929)
     - 2.74 (2,435)
   * - Clock tree
     - 2.89 (348)
     - 2.47 (197)
     - 1.55 (246)
   * - Hold buffers
     - 0.69 (3,814)
     - 0.72 (4,040)
     - 0.26 (2,848)
   * - Repair buffers (slew, load, fanout, setup)
     - 2.90 (6,332)
     - 1.31 (3,057)
     - 1.05 (6,521)
   * - Synthesis buffers and inverters
     - 1.84 (7,933)
     - 1.52 (7,168)
     - 0.07 (3,106)
   * - Other logic and port buffers
     - 5.81
     - 5.29
     - 0.12
   * - Total
     - 21.52
     - 16.66
     - 5.78

Flops and the clock tree are 47 to 48% of each partition's logic power and 74% of the top's. A flop
costs about 1.25 uW on its clock pin alone, whether its data moves or not: the top's
``u_settings_transfer.core_settings``, which never changes after reset, costs 1.29 uW a bit.

Registers that hold their value
-------------------------------

``scripts/register_activity.py`` read a trace of every register of the design over the same
run and counted, for each register group, the cycles in which its clock ticks and those in which
it changes. Over the whole run, 44% of all register clocking falls in cycles where the group
keeps its value. The largest groups, the four slices summed:

.. list-table:: Register groups clocked without a change (whole run)
   :header-rows: 1

   * - Group
     - Bits
     - Changes in clocked cycles
     - Condition of a change
   * - ``u_loop_delay_meter`` (top)
     - 1,167 (all its flops)
     - 0% in the 832 accumulator bits
     - the meter runs only on a command, and the workload sends none
   * - ``u_settings_transfer.core_settings`` (top)
     - 171
     - 0.2%
     - a settings transfer
   * - ``u_status_transfer.held`` (top)
     - 121
     - 3%
     - a status request
   * - ``u_symbol_history`` own and other histories (slices)
     - 2,304
     - 49%
     - a symbol taken (``take``), 65% of cycles
   * - ``u_window`` staging, current and write buffer (far echo)
     - 384
     - 8 to 9%
     - a history read, or a symbol taken in slot 7
   * - ``u_window.window_register`` (far echo)
     - 304
     - 65%
     - a symbol taken
   * - Pipelines fed every cycle (``coefficient_words``, ``history_older``, ``part_sum``,
       ``pair_sum``, ``truncation_product``, far ``products`` and ``coefficients``)
     - 7,792
     - 61 to 66%
     - none in the RTL: they hold only while the data hold, in reset and in the tail

The top's meter, settings and status registers, and the slices' and far pairs' shift registers,
have an enable in the RTL that covers every change. The pipelines have none, and a gate on
reset or on the slice's ``ready`` would miss changes (12 to 172 over the run, in the cycles
around a reset), so they are left free.

Buffers
-------

The repair buffers are where the slice's floorplan spreads its data. The fine step terms
``u_coefficient_update.fine_level_term`` (16 levels of 14 bits) change every cycle and fan out to
the 16-way selects of 25 fine taps beside five memories across the slice: their buffer trees
carry 918 buffers and 1.4 mW, half of the slice's repair buffer power. The coarse terms, the
coefficient words read from the memories and the leak threshold follow, each a few tenths of a
milliwatt. Placement's slew, load and fanout repair made 4,907 of the slice's repair buffers,
and setup repair after the tree and on the global routes added 1,429 and 931 and removed 539
and 542. ``scan_en`` takes 1,270 buffers, which never switch in the workload. At the top, 4,219
slew and load buffers (0.48 mW in the router's estimate) carry the port registers' nets across the channels between the
partitions, which the floorplan's data flow makes necessary.

Hold repair put 3,814 buffers into the slice (448 after the tree, the rest on the global
routes), 4,040 into the far-echo partition and 2,848 into the top. Their endpoints:

.. list-table:: Endpoints of the hold buffers, release 1.0 (R24 layouts)
   :header-rows: 1

   * - Level
     - Scan input
     - Flop data
     - Other logic or memory
   * - ``pair_slice``
     - 2,498 (and 120 that also reach logic)
     - 759
     - 365
   * - ``far_echo``
     - 2,138 (and 230)
     - 533
     - 1,063
   * - ``echo_canceller``
     - 2,123 (and 26)
     - 542
     - 104

Two thirds of them serve the scan chains, whose shift paths run from one flop's output to the
next flop's scan input with no logic between, so any clock skew between neighbours needs a
delay. They switch with the data in the functional mode too, because each scan input hangs on a
flop's output. The flow aimed hold at 30 ps on the global routes (10 ps for the top's flat
timing and 20 ps for the difference between global-route and extracted wires), and sign-off
found the worst hold slack at +20.5, +18.1 and +26.0 ps, so the difference was at most 10 ps and
about 12 ps of the margin bought buffers for nothing.

The slice's worst setup path of R12 (``sym_valid`` into ``other_history[332]``) ran through
two hold buffers behind the history's select (``_62935_``). In the R24 layout at the fast
corner, the shift leg from ``other_history[328]`` into that select meets hold by 98.6 ps and the
``sym_valid`` leg by 67.9 ps, with the two buffers (28 ps) in both. The buffers were put in by
hold repair on the ``sym_valid`` leg: the port's minimum input delay of 0 counts from the mean
clock arrival, the history's registers are clocked up to 32 ps after it, and the repair aimed at
30 ps. A buffer behind the select delays both legs, so it also stands on the port's setup path,
which has the full 550 ps budget ahead of it. The causes are the zero minimum port budget
against late capture clocks, which the specification sets, and the 30 ps margin, which the flow
set. The far-echo partition's worst path of R12, behind two hold buffers on the window
register's output, was not traced again here.

Clock trees
-----------

.. list-table:: Clock trees of release 1.0 (``core_clk``)
   :header-rows: 1

   * - Level
     - Sinks
     - Buffers (leaves)
     - Sinks a leaf
     - Levels
     - Latency (ps)
     - Wire (um)
     - Tree power a flop (uW)
   * - ``pair_slice``
     - 3,915
     - 339 (268)
     - 14.6
     - 8 to 9
     - 280 to 289
     - 7,976
     - 0.74
   * - ``far_echo``
     - 2,929
     - 185 (140)
     - 20.9
     - 8
     - 258 to 267
     - 6,224
     - 0.84
   * - ``echo_canceller``
     - 1,914
     - 214 (163)
     - 11.7
     - 5 to 14
     - 262 to 589
     - 4,939
     - 0.64

The tree builder aimed its leaves at a slew of 37.5 ps at the slow corner, its libraries' own
pace, so a leaf drove 15 to 21 registers where the sign-off limit of 60 ps at the typical corner
allows more. Each register then costs about 2 uW of clock power, its own pin and its share of
the tree, before its data moves. The top's latency spans 327 ps because its tree also drives the
partitions' clock pins, whose own trees follow.

What was not measured
---------------------

The split of the repair buffers by net comes from a power estimate of the router on the same
layouts and the port trace of the workload (``report_power_profile``), not from the sign-off
report, whose cells do not name their nets; that estimate reads the partitions' logic power 4 to
10% above the sign-off figure, most of it in the other logic. Glitch power is counted by
neither.

Verification
============

The block is checked at its top ports by a self-checking testbench that drives symbols, closes
the loop through a model of the analog channel, and compares every output in every cycle with
the reference model. The reference model is written from *Echo and NEXT canceller: plan* and
*Interface*, in Python, and it makes the expected data of each test case.

Edge numbering
--------------

Test cases number the rising edges of ``core_clk`` from t = 0, the first edge at which the
top samples ``core_rst_n`` high. The testbench changes inputs between edges, so a value given
for edge t is what the block captures at edge t. An expected value for edge t is the port's
value just after edge t. The partitions leave reset at edge 4, clear their coefficients at
edges 5 to 8, and take symbols from edge 9 on.

Test channel
------------

The channel gives the ADC sample of pair q captured at edge t. ``S_r(t)[i]`` is the level of
the i-th newest symbol of pair r among those captured at edges up to t - 4 with ``sym_valid``
high, and ``phi(t)`` is the cadence phase of the cycle of edge t - 4 (the phase that the block
gives the sample). ``D_q(m)`` is the DAC code of pair q on ``dac_data`` just after edge m.

::

  y = sum over r, i = 0..15 of  H[q][r][phi][i] * S_r(t)[i]          echo and NEXT
    + sum over i = 0..9       of  F[q][phi][i]   * S_q(t)[Wc[q] + i]  far echo
    - sum over j = 0..7       of  G[q][j]        * D_q(t - Lc[q] - j) DAC path
    + 64 * noise_q(t)                                                 remote signal and noise
  adc_q(t) = sat10((y + 32) >> 6)

All channel taps are integers in 1/64 of an ADC LSB. The DAC gain is ``G[q][0] / 64`` ADC LSBs a
step, and the loop delay is ``Lc[q]``. Symbols that do not exist yet count as 0.

Case files
----------

Each case is a folder under ``tests/cases``, made by ``model/make_cases.py`` and committed with it.
The late-change revision of the slice has its own expected outputs in ``tests/cases_rev2``
(``make_cases.py --revision 2``), and its bench runs name them with ``+case=``.
Every file is read by ``$readmemh`` as a flat list of 32-bit two's complement words, one or more
a line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Words
   * - ``channel.mem``
     - H (q, r, phi, i: 4 x 4 x 4 x 16), F (q, phi, i: 4 x 4 x 10), Wc (4), G (q, j: 4 x 8),
       Lc (4); 1,224 words
   * - ``setup.mem``
     - word 0: the number of ring writes n, then n pairs of (address, data), written before
       the core reset ends
   * - ``stimulus.mem``
     - word 0: the number of edges T; then for each edge t = 0 to T - 1 seven words:
       ``sym_valid``, ``sym_data``, ``adc_valid``, then ``noise_q(t)`` of pairs A to D
   * - ``expected.mem``
     - for each edge t = 0 to T - 1 five words: ``dac_valid``, ``dac_data``, ``rx_valid``,
       ``rx_data[47:24]``, ``rx_data[23:0]``
   * - ``residual.mem``
     - words 0 and 1: the first edge of the residual window and the edge after it. Words 2 to 5:
       the bound on the mean square of ``rx_data`` of pairs A to D over the valid samples in the
       window, in LSB squared, which is twice the model's residual power rounded up, plus 1

The testbench releases ``ring_rst_n`` first, makes the ring writes of ``setup.mem`` while the
core is still in reset, and releases ``core_rst_n`` so that edge 0 falls 100 ``ring_clk`` periods
later. Settings therefore reach the core about 40 edges after edge 0, before any symbol, and
the reference model starts from them. In a case, symbols start at edge 64 or later.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - Sustained traffic with every canceller adapting, against the model in every cycle;
       prints ``FIGURE pair_samples_per_cycle`` and ``FIGURE symbol_to_dac_cycles``; gives the
       activity for power
   * - ``test=converge``
     - Echo, NEXT and far echo at both ends of the tap ranges; every output against the model,
       and the residual power at the end against the bound in the case
   * - ``test=core_reset``
     - A core reset alone in mid-traffic; valids fall, the ring keeps answering, a ring access
       in the first cycle after the reset ends, then a ``STATUS`` read in each of the next 24
       ring cycles, of which one must show the first status set (bits 13:3 at 0) and the last
       the far-echo partition ready; settings and the loaded gain return
   * - ``test=ring_reset``
     - A ring reset alone in mid-traffic; registers return to reset values, core traffic goes on,
       a ring access in the first ring cycle after the reset ends
   * - ``test=cadence``
     - Symbols out of cadence, a realignment, an idle line, a broken run of gaps, and the
       counters
   * - ``test=fullscale``
     - Full-scale ADC samples and saturated DAC codes against the model
   * - ``test=far_window``
     - Window moves to offsets 16 and 2,000, the hold and the recovery; far tap 7 of pair A
       driven past +2,047 so that it saturates; a core reset released on a gap, after which the
       windows turn valid exactly at the 35th symbol
   * - ``test=meter``
     - Loop-delay measurements with the code at +62 and -63, gains that reach both limits of
       ``METER_GAIN``, a window of 2^11 cycles, the result loaded and kept through a core reset
   * - ``test=adapt_control``
     - Enable and step changes in mid-traffic; frozen coefficients stay frozen; a zero-error
       channel under which no tap moves; the leak set and leak rate at L' = 2 and 8; the gain
       term held while coarse adaptation is off
   * - ``test=registers``
     - Every register: reset value, write and read back, limits, read-only and unmapped
       addresses, forwarding of other nodes' words, refused commands
   * - ``test=coefficients``
     - Coefficient writes and reads over the ring, a write against an update in flight,
       alternating patterns in every fine macro, commands to absent units and macros, reads
       whose select travels in the same settings set as the command, and a write and a read
       command at each unit, each of which must leave ``STATUS`` [2] low within 7 ring cycles
   * - ``test=adc_gaps``
     - Long and single-cycle gaps in ``adc_valid``: no update from a missing sample; the far
       echo adapts at step 15, where most updates come from the dither alone
   * - ``test=settings_reset``
     - ``FAR_OFFSET_A`` at 17, kept in the ring through a core reset in mid-traffic. The core's
       offset returns to 16 and the ring's value comes back with the first set, which is sent
       only once the node shows the core out of reset, so the window moves again when it
       arrives. Counting from the last ``STATUS`` read that still showed bit 0 high (taken when
       the read was sent), the window of pair A must still be invalid 35 symbols later, and
       must then turn valid
   * - ``test=coarse_delay``
     - The same symbol on every pair after a core reset, coarse adaptation alone at step shift 8,
       and 24 changes of ``LOOP_DELAY_A`` between 12 and 8. Every own coarse tap of a phase sees
       the same level in every update, so taps 0 to 11 of slice A must read the same value in
       each phase, and not all of them 0
   * - ``test=reset_command``
     - A coefficient write to slice D and, separately, a meter start, each met by a core reset
       d = 0 to 10 ring cycles after the command write, at three points of the ring cycle, with
       ``STATUS`` read in every ring cycle. When the last read answered before the fall shows
       [2] = 1 the tap must read the written value after the reset (the meter must give a
       result); when it shows 0 the tap must read 0 (no meter run)
   * - ``test=reset_settings``
     - A ring reset after a meter start, a coefficient read and a coefficient write, each the
       last set sent, once with one more set ahead of the command so that either value of the
       request toggle is met. No command may run again: pair B's codes stay 0 and no new meter
       result appears, ``COEF_READ`` keeps its value and toggle, and the written tap keeps its
       adapted value with pair D's codes unchanged
   * - ``test=reset_operands``
     - A coefficient write (113 to tap 1 of slice D, macro 4, phase 0) and, separately, a meter
       start (pair B, k = 6), each met by a core reset d = 0 to 10 ring cycles after the command
       write at three points of the ring cycle, with the reset 22 ring cycles long and
       ``STATUS`` read in every ring cycle. Software writes the next operands (224 to tap 2;
       pair C, or k = 15) as soon as a read shows [2:0] = 0, once with the next write command
       after them, and once in the ring cycles right after the command, after its set was sent.
       The command must run after the reset with its own operands when no read answered before
       the fall shows [2] = 0, and not at all otherwise: tap 1 reads 113 or 0, tap 2 reads 0 (224
       only after a second command taken), and the meter probes pair B alone (pair C's codes stay
       0) and gives its result within 40 reads. A read command's operand is not judged, since
       every tap reads 0 after the reset

The last five runs can also follow another run in the same simulation: ``+test=core_reset
+then=settings_reset`` runs both, one after the other. The sign-off's bench check takes at most
twelve runs, so design.json and the files of the partitions and of the late-change revision
(``designs/*_eco.json``) run ``settings_reset`` and ``coarse_delay`` this way, after
``core_reset`` and ``adapt_control``, and the two tops' files run ``reset_command`` after
``registers``, ``reset_settings`` after ``ring_reset`` and ``reset_operands`` after
``coefficients``. ``make bench`` runs each of the seventeen alone. In ``make bench`` on the
RTL of release 1.4 the runs of design.json's twelve entries took 8.6 s together in two-state
simulation, and ``make bench-4state`` took 11.6 s for the seventeen runs in four-state
simulation. The workload's stimulus, and the activity of every signal in its port trace,
which placement reads, must not change with new bench code. The late change has its own test,
described in ``eco/README.rst``.

Handshake timing
----------------

Simulation at the ports has no delays, so it cannot see a held bus captured while it changes.
``make handshake-check`` simulates the RTL top from ``tests/handshake_tb.sv``, with the status
changing in every core cycle and the settings in every ring cycle, and times every capture by
the receiving side from the last change of its held bus. Each capture must come at least one
core period (0.937 ns, the crossings' ``set_max_delay``) after the change. The sweeps pulse
``core_rst_n``, ``ring_rst_n`` and both together, 1 to 60 ns wide at 40 phases against the ring
clock, with the settings carrying a coefficient read in the ring sweep. The first set sent after
each ring reset's end must also reach the core within four ring cycles. The check prints one
line per handshake and sweep and ends with ``handshake-check: PASS``. It fails on a capture
under the bound, a late set, a sweep without captures, a watchdog or a non-zero exit. It takes
about 85 s, most of it the build.

Scan capture
------------

The bench runs the block in functional mode only. ``make capture-check`` tests scan capture and
shift on the far-echo partition's RTL in the four-state simulator, in about a second. After a
reset in functional mode it raises ``test_mode`` with ``scan_en`` low and watches two gated
registers of every pair, the symbol count behind ``u_taken_gate`` and the window's write buffer
behind ``u_shift_gate``. Both must hold across 16 edges while no symbol is taken, with a new
code waiting on ``sym_data``, and must load on each of 8 edges while symbols are taken. With
``scan_en`` high the count must then step on every edge with no symbol taken, which shows that
shift opens the gates. The test prints a line for each phase and ends with ``capture-check:
PASS``. A failure prints ``capture-check: FAIL`` lines and exits non-zero.

The far-echo partition's sign-off plants a fault for this test. Its patch
(``tests/faults/capture_test_mode.patch``) takes the test enable of both gates from
``test_mode`` again, as in release 1.1. The test must then fail with ``capture-check: FAIL
capture, no symbol``, because the count steps in capture with its enable low. You can repeat
it with ``signoff run signoff/far_echo.toml --only faults``, which takes a few seconds.

Stale sums behind the adder-tree gate
-------------------------------------

The slice gates the clock of its adder trees (``u_sum_gate``) with ``ready``, so the coarse sum
(two register stages) and the fine estimate (three stages) go stale while the slice is not
ready. They must reach no port, which the sample-ready multiplexers see to. An assertion in the
slice's RTL checks this in every bench run, resets in mid-traffic included. Each stage behind the
gate records the core cycle of the products that it holds, clocked by the gated clock itself,
so a stage k deep is current only when that cycle is k edges back. The assertion fails when
``ready_delayed[2]`` selects a coarse sum that is not current, or when the output stage
registers a fine estimate that is not current in a cycle with ``ready_delayed[3]``, one cycle
before ``ready_delayed[4]`` selects it. Synthesis leaves the check out (``SYNTHESIS`` is
defined there), and so do the netlist simulations, where its names do not exist. It is also
left out of the power trace.

Its fault, ``tests/faults/sum_gate_late.patch``, opens the gate with ``ready_delayed[1]`` in
place of ``ready``, one cycle late. The first coarse sum after every reset is then stale when it
is selected, and each of the slice's twelve bench runs fails with ``pair_slice: stale coarse sum
selected for the DAC code``. ``signoff run signoff/pair_slice.toml --only faults`` plants the
fault and checks this in about 70 s.

The check starts at the first core clock edge that sees ``rst_n`` low. Before it, the ready
pipeline holds whatever the simulator starts it with: unknown in four-state simulation, random
in the sign-off's netlist simulations, whose seeded runs of the far-echo partition and the top
keep the slices as RTL. Checked from time zero, the assertion failed every four-state run at the
first two edges of ``core_clk`` (668 ps and 1,605 ps), and every seeded netlist run of the
far-echo partition at 1 ns (sign-off of 7a891b3). Qualified so, the seeded RTL runs of
``workload`` and ``core_reset`` pass, and with the fault planted they still fail on the first
stale coarse sum after reset. ``make bench-4state`` now also names the simulator's exit status
beside the run's last line, since each of those runs still ended with ``BENCH PASS``.

Slice at its ports
------------------

The top's bench sees a slice's ``sts_coef_done`` only through the top's command sequencer. The
top registers the synchronized core reset once more for the partitions (``partition_reset_n``),
and the slice once more at its input, so the sequencer enters reset two edges before the
slice's coefficient unit and leaves it two edges before it. In reset the sequencer drops the
command that it waits for, and after it the sequencer starts no command until the top has counted
seven edges and a set has come from the ring domain. A done strobe that the slice gives from
two edges before its reset until one edge after it is therefore read by nothing, and no port
of the top can show it. The mutant that leaves ``command_done`` out of the coefficient unit's
reset (coefficient_update.sv line 371) changes exactly that: a strobe that the slice's reset
meets stays high through the reset, and the register starts unknown at power-up until the
first command ends. At the slice's own ports it breaks the one-cycle strobe of *Echo and NEXT
canceller: plan* (*Partition ports*).

``tests/slice_tb.sv`` drives ``pair_slice`` alone, with three symbols in every four cycles, an
ADC sample in every cycle and every adaptation off, and judges from the plan's port table and
its *Coefficient commands* and *Reset and clear* sections:

- every command ends with one ``sts_coef_done``, high for one cycle, at most eight cycles
  after its strobe, and the strobe rises at no other time;
- a command cut by a reset ends with at most one strobe, within the same eight cycles;
- ``sts_coef_done`` is 0 from the third edge at which ``core_rst_n`` is sampled low until it
  rises again, and is never unknown once a reset has acted;
- a read returns the tap that the last write put there (bits 7:0 for the 8-bit coarse and
  truncation taps), and 0 after a reset, which clears words 0 to 3 of every macro.

Its run ``commands`` writes a random tap of every macro, reads it back, reads the same tap of
the next phase as cleared, and sends a write and a read to each macro number past the last,
which must end too: 41 commands with the slice as built (9 macros). ``command_reset`` sends a
write, starts a reset of 1, 2 or 5 cycles 0 to 10 cycles after its strobe, and reads the tap
after the clear: 33 cases. ``SLICE_FINE_TAPS`` sets the slice's ``FINE_TAPS`` (then 12 macros at
40 taps); without it the slice stands as built.

``make slice-check`` runs both runs on the base slice and on the late-change slice, in the
four-state simulator with ``FINE_TAPS`` as built and at 40, and in Verilator from a zero start
(as the sign-off's bench runs) as built: twelve runs in about 45 s, most of it the two Verilator
builds. It prints one line a run and ends with ``slice-check: PASS``. It is an own check of
``make signoff`` and a step of CI. Both slice configurations also list the bench as an extra
bench, so that their mutant and coverage checks run it beside the top's bench; the sign-off
counts an extra bench at neither check of a release run, where the top's bench alone binds.

The slice's sign-off plants the mutant as a fault (``tests/faults/command_done_reset.patch``)
and requires ``make slice-check`` to fail with ``BENCH FAIL sts_coef_done``. With the fault
planted, every four-state run fails at the third edge of the first reset (``sts_coef_done is
unknown``), and the Verilator run ``command_reset`` of both revisions fails when a reset meets
the strobe (``sts_coef_done high in two cycles in a row``); the Verilator run ``commands`` has
no reset after the first and passes. With the fault planted, all seventeen runs of ``make
bench`` (the top's bench, which is also the slices' sign-off bench) still pass, since they read
the top's ports.

Mutants
-------

The mutant check of the sign-off draws its mutants at each level (the slice, the far-echo
partition, the top and the late-change slice) and runs every bench run on each of them. Two
checks of the runs above catch mutants that survived the earlier runs, and both test a rule of
*Interface*:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Mutant
     - Change
     - Caught by
   * - ``pair_slice`` 100, ``pair_slice-eco`` 100
     - ``write_done`` of the coefficient update held at its reset value, so the slice never
       reports a write and the command sequencer lets the command go after 32 core cycles
     - ``test=coefficients``: a write command at slice A is pending for 8 ring cycles
   * - ``echo_canceller`` 108
     - ``unit_done`` of the command sequencer stuck at 0, the same timeout for every command
     - ``test=coefficients``: commands pending for 8 ring cycles
   * - ``far_echo`` 33
     - ``sts_ready`` of the far-echo partition stuck at 1
     - ``test=core_reset``: no status read after the reset shows bits 13:3 at 0
   * - ``echo_canceller`` 99
     - ``!core_rst_n`` stuck at 1 in the settings gate's enable, so ``core_settings`` follows
       ``held`` from the end of the reset, before any set is taken
     - ``test=settings_reset``: the window of pair A is valid 35 symbols after the last read
       that showed the core in reset
   * - ``echo_canceller`` 3
     - Bit 0 of ``own_history[13]`` inverted in ``regressor_stay`` of slice A's tap 1 at
       regressor delay 1 (loop delays 5 to 8)
     - ``test=coarse_delay``: tap 1 differs from tap 0 in phase 3

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The mutants below change nothing at a port under any input that the block can receive. Some
of them do change a register for a cycle or more (an extra capture into an update register, a
flag raised in the first cycle after a reset), but nothing reads that register while it differs,
so no test at the ports can catch them. A testbench assertion on those registers cannot catch
them either, because the sign-off simulates each mutant on a flattened netlist that keeps
none of their names. Each is named as in its run's mutants report, by level and
number, with the line of the RTL. The sign-off still counts them as survivors, because its proof
stopped at its time limit. The argument that applies to several of them is this: an update
register behind a clock gate is read only by the write of its coefficient macro, which at edge
n + 2 takes the word captured at edge n + 1 from the request of cycle n, so a gate that is open
in every cycle with a request captures every word that is written.

``pair_slice`` 23 and ``pair_slice-eco`` 24: coefficient_update.sv line 152 (170 in the revision), reset value of ``scaled_error_valid`` stuck at 1
   ``scaled_error_valid`` drives only ``coarse_level_valid``, and that drives only
   ``coarse_update``, together with ``coarse_enable_word``. The mutant raises
   ``coarse_level_valid`` in the first cycle after the slice's reset ends. In that cycle
   ``coarse_enable_word`` is still 0, because it copies the slice's ``coarse_enable`` register,
   which the same reset cleared. From the next edge on, both flags hold what they hold in the
   design, so no coarse update differs.

``pair_slice`` 24 and ``pair_slice-eco`` 25: line 511 (532), ``coarse_tail[0]`` stuck at 0
   The tail of the coarse gate reads 2 and then 0 instead of 3, 2 and 1, so the gate closes two
   cycles early. Every request still holds the gate open in its own cycle n. ``clearing`` and
   ``write_pending`` are terms of the enable, and a coarse update in cycle n needs
   ``coarse_enable_word``, which is ``coarse_enable`` of cycle n - 1, so the tail was loaded at
   edge n and reads 2 in cycle n. A tail of one cycle is enough.

``pair_slice`` 92 and ``pair_slice-eco`` 92: line 525 (546), ``~rst_n`` dropped from the enable of the coarse gate
   The term opens the gate only in cycles with ``rst_n`` low. The word captured at the end of
   such a cycle is never written, because the same edge clears ``write_enable``, and the clear
   after the reset opens the gate through ``clearing`` and captures zeros again.

``echo_canceller`` 97 and 98, ``echo_canceller-eco`` 97 and 98: line 539, ``rst_n`` of ``u_slice_a`` stuck at 0 in ``~rst_n`` of the enable of the fine gate, and line 511, ``truncation_tail[0]`` of ``u_slice_b`` stuck at 1
   Each holds a gate open in every cycle: the fine gate of slice A, and the truncation gate of
   slice B, whose tail then never reads 0. Extra captures are read by nothing. Besides the macro
   writes, the truncation register feeds only the gain term, which reads it in the cycle after a
   truncation update, and the design's gate was open in the cycle of that update too.
   The top of the late-change revision, ``echo_canceller-eco``, draws the same two mutants as
   its 97 and 98, at lines 560 and 532 of the patched file. The patch adds a full-scale term to
   the update conditions and nothing to the gates or to what reads the update registers, so
   the argument holds there unchanged.

``far_echo`` 3: far_pair.sv line 83, bit 8 of ``taken`` inverted in ``taken != 12'hFFF`` (pair D)
   The count of symbols since a window move then stops at 3,839 instead of 4,095. It is read
   only by ``window_valid``, against ``offset`` + 19 and ``offset`` + 18, which are at most 2,066
   for any 11-bit offset. Both counts pass that bound and stay above it, so the window's valid
   flag is the same in every cycle.

``far_echo`` 20, 94 and 103: far_window.sv lines 52 and 46, ``ram_enable`` of the history macro high in every cycle (20 and 103 through its input in pairs D and C, 94 at its output in pair A)
   The write enable and address are unchanged, so the history holds the same symbols. The macro
   now reads in every cycle without a write, and ``read_issued`` makes ``staging`` take each
   read. ``read_word`` stays the same through a word period of the window (slots 0 to 7), and no
   write reaches that word, since the written word ``count[10:3]`` differs from ``read_word`` for
   every offset from 16 to 2,000. ``current`` takes ``staging`` at the symbol of slot 7, from a
   read addressed three or four cycles earlier, at slot 3 or later of the same period. That read
   is of the word that the design reads at slot 1 or 2, so ``current`` and the window are the
   same. Only after a window move or a core reset can the extra reads put another word into the
   window, and the window is then not valid for the next ``offset`` + 19 symbols (at least 35),
   with the estimate and the updates held as *Window move* in the plan gives. By then every
   symbol in the window comes from a read made after the move, in the mutant as in the design.

``far_echo`` 96: line 47, ``ram_enable && !ram_write`` stuck at 1 in ``read_issued`` (pair A)
   ``staging`` then copies the macro's read data in every cycle out of reset. The read data
   changes only at an edge that reads, and the design copies it in the cycle after every such
   edge, so both hold the same word from the first read after a reset on. Until then the window
   is not valid (see ``far_echo`` 20).

``far_echo`` 97: line 47, reset value of ``read_issued`` inverted (pair D)
   ``staging`` copies the macro's read data during a reset of the partition and in the first
   cycle after it. The macro makes no access during the reset, and the reads that fill the window
   afterwards replace ``staging`` before the window is valid (see ``far_echo`` 20).

``far_echo`` 91 and 107: far_echo.sv line 238, bit 0 of ``drain - 2'd1`` inverted, and line 242, ``!reset_q`` inverted in ``gate_enable``
   Both hold the update gate open: in 91 the drain goes from 3 to 3 and never empties, in 107 the
   gate is open in every cycle out of reset. Every write request opens the gate in its own cycle
   by itself (``clearing`` for the clear, ``enable_word`` for an update, ``write_pending`` for a
   written tap), so the drain is never needed. In 107 the gate can also be closed in the first
   cycle of a reset, where the design opens it. The word captured there is never written, since
   the same edge clears ``write_enable``, and ``clearing`` opens the gate for the rest of the
   reset.

With these, every survivor of the earlier runs has a test or an argument. The arguments do not
raise the sign-off's counts, which are these in the clean run R20 and again in the release run R22:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - ``pair_slice``
     - 28 of 30
     - 19 of 20
   * - ``far_echo``
     - 28 of 30
     - 14 of 20
   * - ``echo_canceller``
     - 30 of 30
     - 18 of 20
   * - ``pair_slice-eco``
     - 28 of 30
     - 19 of 20
   * - ``echo_canceller-eco``
     - 30 of 30
     - 18 of 20

The far-echo partition stays exactly at its control bar, because all six of its control
survivors are equivalent.

Release 1.1 adds clock gates behind the wrapper in the top, the slice and the far-echo
partition, so the draws change. The mutant checks of each level's RTL before its layouts, and
the release run R26 for the two partitions, gave these counts: the slice 28 of 30 and 18 of 20,
the far-echo partition 29 of 30 and 15 of 20, and the top 30 of 30 and 16 of 20. The slice's
survivors 22, 23 and 92 and the far-echo partition's 19, 91, 94, 96, 97 and 105 are the mutants
argued above under their new numbers. Three survivors are new:

``pair_slice`` 94: symbol_history.sv line 92, ``regressor_delay_changed`` stuck at 1 in the enable of the regressor gate
   The gate then opens in every cycle. The registers take ``regressor_stay`` in a cycle with no
   symbol taken, and that equals what they hold once the delay has stood for a cycle, so only a
   gate that is open too often results, with the same values.

``echo_canceller`` 102: loop_delay_meter.sv line 86, ``count != 16'd0`` inverted in the meter gate's enable
   The gate then opens while the meter is idle with a count of 0, and closes on the one idle edge
   that clears the count after a result. The count then holds 34 until the next start clears
   it. While the meter is idle the count reaches only ``candidate_lag``, which the search for the
   best candidate reads only with ``candidate_valid``, and that is low while idle.

``echo_canceller`` 99: settings_transfer.sv line 139, ``!core_rst_n`` stuck at 1 in the settings gate's enable
   This one is not equivalent. The gate then opens in every cycle, and since the gated register
   has no hold multiplexer, ``core_settings`` follows ``held`` from the first edge after a new
   settings word arrives, a few cycles before the transfer takes it. After a core reset it takes
   the set held from before the reset as soon as the reset ends. ``test=settings_reset`` now
   catches it (see the table above).

The release run R29 of 1.1 drew the same bars at every level (slice and late-change slice 28 of
30 and 18 of 20, far-echo partition 29 of 30 and 15 of 20, both tops 28 of 30 and 16 of 20).
The tops' draw there set aside mutants 20 and 23 by rule and drew two others, and two of the
30 survive that the checks before the layouts did not draw. They are listed here and have not
been argued. The bench was locked for release 1.1, and neither has a test yet:

``echo_canceller`` 3: symbol_history.sv line 67, ``fine_symbol[68]`` of ``u_slice_a`` inverted in ``if (tap < 12)``, in the logic of ``regressor_stay``
   The net is the nibble ``own_history[13]``, which the mutant inverts in bit 0 where tap 1 at
   regressor delay 1 selects it. The regressor gate loads ``regressor_stay`` only in a cycle
   after a delay change with no symbol taken, and the coarse update of the next cycle uses it.
   ``test=coarse_delay`` now catches it (see the table above).

``echo_canceller`` 11: far_window.sv line 44, ``read_request`` of the far-echo partition's pair 1 stuck at 1
   The input of ``ram_enable`` is then 1 in every cycle out of reset. ``ram_write`` and
   ``ram_address`` follow ``write_request`` alone and do not change. This is the change of
   ``far_echo`` 20 and 103 (``ram_enable`` high in every cycle through its input), here in
   pair B, and their argument holds as written: the history holds the same symbols, every extra
   read is of the word that the design reads in the same word period, and after a move or a
   reset the window is not valid until every symbol in it comes from a read made after that.
   The mutant applied by hand to all four pairs passes every run.

Release 1.2
~~~~~~~~~~~

Release 1.2 takes every clock gate's test enable from ``scan_en``. The mutant check of the top
at this release's RTL (the CI run of eb8307c) drew the same mutants as R29 and caught 28 of 30
and 16 of 20 of the control mutants. Its survivors were 3, 11, 97, 98, 99 and 102, as in R29.
With ``test=settings_reset`` and ``test=coarse_delay`` in the bench of every level, the mutant
check was run again at all five levels at commit b119444 (the mutant runs at b119444). The
late-change levels ran on the patched copy of ``rtl/`` that ``make eco-rtl`` makes. The counts
are these:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 38

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``echo_canceller``
     - 29 of 30
     - 17 of 20
     - 11, 97, 98, 102
   * - ``echo_canceller-eco``
     - 29 of 30
     - 17 of 20
     - 11, 97, 98, 102
   * - ``pair_slice``
     - 28 of 30
     - 19 of 20
     - 22, 23, 92
   * - ``pair_slice-eco``
     - 28 of 30
     - 19 of 20
     - 23, 24, 92
   * - ``far_echo``
     - 29 of 30
     - 15 of 20
     - 19, 91, 94, 96, 97, 105

No survivor is new, and every one is argued above:

* The slice's 22, 23 and 92 and the late-change slice's 23, 24 and 92 are at coefficient_update.sv
  lines 152, 511 and 525 (170, 532 and 546 in the revision), argued as ``pair_slice`` 23, 24
  and 92.
* The far-echo partition's 19 and 105 hold the input of ``ram_enable`` high at far_window.sv line
  52 in pairs D and C, 94 holds its output high at line 46 in pair A, and 96 and 97 are the
  changes of ``read_issued`` at line 47. They are argued as ``far_echo`` 20, 103, 94, 96 and 97.
  91 is ``far_echo`` 91.
* Both tops keep 11, 97, 98 and 102 at the same lines as in the arguments for ``echo_canceller``
  11, 97, 98 and 102 (lines 560 and 532 of the patched file for 97 and 98 of the revision).

The two tops' 3 and 99 are caught by ``test=adapt_control +then=coarse_delay`` and
``test=core_reset +then=settings_reset``, in the late-change top as in the base top. At both
slices, 94 (symbol_history.sv line 92, argued above) survived at cfb7c9a. At b119444 the check set
it aside by its rule, without proof, and drew another control mutant in its place, so the
slices' control count rose from 18 to 19 of 20. In each slice, 99 (``command_valid`` stuck at 1
in ``read_hit``) was proved equivalent and replaced. The tops' draws set 20 and 23 aside by rule
as in R29, and the far-echo partition's set 7 aside and proved 3 and 15 equivalent. The mutant
checks of the release run R34 (1acd518) gave the same counts and survivors at all five levels.

These checks were also run at b119444, each into its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Faults of ``pair_slice``
     - Pass in 72 s. With ``sum_gate_late.patch`` all twelve bench runs fail the assertion on a
       stale coarse sum.
   * - Faults of ``far_echo``
     - Pass in 2 s. With ``capture_test_mode.patch``, ``make capture-check`` stops with
       ``capture-check: FAIL capture, no symbol``.
   * - Design and bench of ``pair_slice-eco`` and ``echo_canceller-eco``
     - Pass, with the twelve entries that include the two new runs.
   * - ``make bench-4state``
     - Failed at b119444: all fourteen runs ended with ``BENCH PASS``, but every run failed the
       slice's stale-sum assertion at the first two edges, before reset. With the check skipped
       while its operands are unknown, all fourteen pass with no error (15 s).

The top and both late-change levels have no fault to plant. Coverage, the netlist simulations
and the layout checks were not run again for these changes.

Release 1.3
~~~~~~~~~~~

Release 1.3 mends the top's two clock-domain handshakes, and the top's draw numbers one of its
survivors anew. The mutant checks of both tops in the release run R36
(6a996dd), and of the base top in the CI run of the same commit, caught 29 of 30 and 17 of 20 of
the control mutants. The survivors are 12, 97, 98 and 102. 97, 98 and 102 are the changes argued
above as ``echo_canceller`` 97, 98 and 102, at the same lines. 12 is the change argued above as
``echo_canceller`` 11: far_window.sv line 44, ``read_request`` of the far-echo partition's pair
1 stuck at 1. The draws set 20 and 23 aside by rule, as before. The partitions' RTL did not
change, and their checks in R36 gave the counts and survivors of R34.

Release 1.4
~~~~~~~~~~~

Release 1.4 changes the top's settings transfer, so the top's draw numbers one survivor anew.
The mutant checks of both tops in the release run R38 (79410a9), and of the base top in the
recording run of the same layouts, caught 29 of 30 and 17 of 20 of the control mutants. The
survivors are 12, 97, 98 and 103. 12, 97 and 98 are 1.3's survivors under the same numbers. 103
is the change argued above as ``echo_canceller`` 102: loop_delay_meter.sv line 86, ``count !=
16'd0`` inverted in the meter gate's enable. The draws set 20 and 23 aside by rule, as before.
The draw of the intermediate RTL of R37 (8f15806) had a survivor in the new operand capture,
``send`` stuck at 1 in ``send && ring_command_pending``; the third sweep of ``reset_operands``
was written for it, and that RTL is not released. The partitions' RTL did not change. The
slice's and the far-echo partition's checks in R38 gave the counts and survivors of R34. The
late-change slice's caught 28 of 30 and 18 of 20: R36 set its control mutant 94 aside by rule
and drew another, while R38 kept it, and it survived. It is symbol_history.sv line 92,
``regressor_delay_changed`` stuck at 1, the change argued above as ``pair_slice`` 94.

From 24a4398 on, both slices' mutant and coverage checks also run the slice bench (*Slice at its
ports*). In R39 (ee32d48) both slices caught 28 of 30 and 18 of 20: the slice's survivors are 22,
23, 92 and 94 and the late-change slice's 23, 24, 92 and 94, with 94 kept and surviving in both.
The slice bench caught no mutant of these draws that the top's bench missed; the draws do not
hold the mutant of coefficient_update.sv line 371, which the slice's planted fault stands for.

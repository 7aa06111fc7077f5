Echo and NEXT canceller: plan
=============================

The block cancels the near echo, the NEXT and the far echo of one port of a quad-port 10GBASE-T
PHY. A chip holds four copies, one per port. Each copy runs on one core clock of 1.067 GHz, the
converter sample rate, and takes one ADC sample and gives one DAC code and one cancelled sample
per pair in every cycle. This page is the specification: the function bit by bit, the pipeline,
the clocking and reset, the floorplan and the budgets. The ports and registers are in
*Interface*.

Cancellation happens twice. A coarse replica of the pair's own echo and of the NEXT from the
other three pairs drives a 7-bit DAC ahead of the ADC, which keeps the ADC out of overload.
What is left in the ADC sample is removed digitally by a fine canceller on the symbols, a filter
on the DAC code's known truncation error, and a far-echo canceller with a window at a programmed
offset. All coefficients adapt by delayed LMS with power-of-two steps, following *An
asynchronous power-of-two LMS echo canceller* (sections on the delayed update and the step
size) and *DAC quantization noise cancellation* (section on the truncation-error filter).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells (estimate)
     - Macros
   * - Top
     - ``echo_canceller``
     - once
     - 10,000 of its own
     - none of its own
   * - Pair slice
     - ``pair_slice``
     - four times, ``u_slice_a`` to ``u_slice_d``
     - 22,000
     - 9 x ``fakeregfile_64x64``
   * - Far echo
     - ``far_echo``
     - once, ``u_far_echo``
     - 19,000
     - 8 x ``fakeregfile_64x64``, 4 x ``fakeram7_256x32``

The four slices are one master with no parameter set per instance. The top rotates the symbol
bus so that every slice sees its own pair in ``sym_data[3:0]``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Levels
     - Notes
   * - ``core_clk``
     - 0.937 ns
     - all
     - enters at the keep-out's west side, from the PLL
   * - ``ring_clk``
     - 10 ns
     - top
     - asynchronous to ``core_clk``

In mode ``func`` both clocks run at their own periods and ``scan_en`` and ``test_mode`` are 0.
In mode ``shift`` every clock runs at 10 ns, ``scan_en`` is 1 and ``test_mode`` is 1, and
``scan_en`` holds every clock gate open. No logic reads ``test_mode``, which stays a port of each
level. Scan capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is therefore the logic of mode
``func``, in which every clock gate follows its functional enable. The partitions see
``core_clk`` only, so every clock-domain crossing is in the top.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - Symbol level a
     - 5
     - 2k + 1 for the 4-bit code k, -15 to +15
   * - ADC sample x
     - 10
     - integer, -512 to +511
   * - DAC code d
     - 7
     - integer, -64 to +63
   * - Truncation error t
     - 8
     - integer, -128 to +127
   * - Coarse coefficient c
     - 8
     - integer; 16 units of the coarse sum are one DAC step
   * - Truncation coefficient u
     - 8
     - integer; estimate = sum / 64
   * - Fine coefficient f
     - 12
     - integer; estimate = sum / 64
   * - Far-echo coefficient h
     - 12
     - integer; estimate = sum / 64
   * - Gain term g
     - 12
     - signed, 6 fraction bits (Q5.6)
   * - Cancelled sample and error e
     - 12
     - integer, -2048 to +2047

Below, ``sat_w(v)`` limits v to a w-bit two's complement range, ``v >> s`` is an arithmetic
shift (floor division by 2^s) and ``rnd6(v)`` is ``(v + 32) >> 6``.

Coefficient words
-----------------

Every coefficient macro is read at address ``phase`` in every cycle, and only words 0 to 3 are
used. Tap i of an 8-bit word lies in bits 8i+7:8i. Tap i of a 12-bit word lies in bits
12i+11:12i, and bits 63:60 are written 0. Pair q+1 means the next pair after the slice's own,
modulo 4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro
     - Taps (word order)
   * - Coarse
     - 0
     - own pair 0 to 7
   * - Coarse
     - 1
     - own pair 8 to 11, pair q+1 0 to 3
   * - Coarse
     - 2
     - pair q+2 0 to 3, pair q+3 0 to 3
   * - Truncation
     - 3
     - taps 0 to 7
   * - Fine
     - 4, 5
     - own pair 0 to 9, five a macro
   * - Fine
     - 6, 7, 8
     - pairs q+1, q+2, q+3, taps 0 to 4
   * - Far echo
     - 2p, 2p+1
     - pair p, taps 0 to 4 and 5 to 9

``FINE_TAPS`` (25 to 40, in steps of 5) sets the fine taps: ``FINE_TAPS`` - 15 on the own pair
in (``FINE_TAPS`` - 15) / 5 macros, then one macro for each other pair. The first synthesis at 30
gave about 45,000 cells a slice against the estimate of 22,000, so ``FINE_TAPS`` is set to 25, the
value of its range that brings the placed total nearest the estimate of 117,000 (see the sizing
record in ``runs/``). That gives the nine macros of the table, 36 in the slices and 48 in the
block. Fine taps that share a lag with a coarse tap leak toward zero (see *Delayed LMS*).

Partition ports
---------------

The partitions are registered at every input and every output. Partition ports keep the top's
prefixes, with ``err_`` for errors, ``far_`` for far-echo estimates, ``cfg_`` for settings and
``sts_`` for status. ``core_rst_n`` at a partition is already synchronized and is used as a
synchronous reset.

``pair_slice``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift and clock-gate test enable, test mode (read by no logic)
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - two scan chains
   * - ``sym_valid``, ``sym_data``
     - 1, 16
     - in
     - symbols, own pair in bits 3:0, then pairs q+1, q+2, q+3
   * - ``sym_phase``, ``sym_hold``
     - 2, 1
     - in
     - phase of this cycle, update hold after a realignment
   * - ``adc_valid``, ``adc_data``
     - 1, 10
     - in
     - ADC sample of the own pair
   * - ``far_data``
     - 14
     - in
     - far-echo estimate of the own pair
   * - ``dac_valid``, ``dac_data``
     - 1, 7
     - out
     - DAC code
   * - ``rx_valid``, ``rx_data``
     - 1, 12
     - out
     - cancelled sample, which is also the error
   * - ``cfg_coarse_enable``, ``cfg_truncation_enable``, ``cfg_fine_enable``, ``cfg_gain_enable``
     - 1 each
     - in
     - adaptation enables
   * - ``cfg_coarse_step``, ``cfg_truncation_step``, ``cfg_fine_step``, ``cfg_gain_step``,
       ``cfg_leak_step``
     - 4 each
     - in
     - step shifts
   * - ``cfg_loop_delay``
     - 5
     - in
     - loop delay L (2 to 31)
   * - ``cfg_gain``, ``cfg_gain_load``
     - 12, 1
     - in
     - gain value and its one-cycle load strobe
   * - ``cfg_probe``
     - 1
     - in
     - limits the DAC code to -63 to +62
   * - ``cfg_coef_write``, ``cfg_coef_read``
     - 1, 1
     - in
     - one-cycle command strobes
   * - ``cfg_coef_macro``, ``cfg_coef_phase``, ``cfg_coef_tap``, ``cfg_coef_data``
     - 4, 2, 3, 12
     - in
     - coefficient address and data, steady while a command runs
   * - ``sts_ready``
     - 1
     - out
     - clear done and 42 symbols taken
   * - ``sts_coef_done``, ``sts_coef_data``
     - 1, 12
     - out
     - one-cycle strobe when a command ends, and the value read
   * - ``sts_gain``
     - 12
     - out
     - present gain term

``far_echo``:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 1 each
     - in
     - as in the slice
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - two scan chains
   * - ``sym_valid``, ``sym_data``, ``sym_phase``, ``sym_hold``
     - 1, 16, 2, 1
     - in
     - symbols of all pairs, pair A in bits 3:0
   * - ``err_valid``, ``err_data``
     - 4, 48
     - in
     - error of each pair
   * - ``far_data``
     - 56
     - out
     - estimate of each pair, 14 bits, pair A in bits 13:0
   * - ``cfg_far_enable``, ``cfg_far_step``
     - 1, 4
     - in
     - adaptation enable and step shift
   * - ``cfg_far_offset``
     - 44
     - in
     - offset W of each pair, 11 bits, pair A in bits 10:0
   * - ``cfg_coef_write``, ``cfg_coef_read``, ``cfg_coef_macro``, ``cfg_coef_phase``,
       ``cfg_coef_tap``, ``cfg_coef_data``
     - 1, 1, 4, 2, 3, 12
     - in
     - as in the slice; macro 0 to 7
   * - ``sts_ready``, ``sts_window_valid``
     - 1, 4
     - out
     - clear done, window of each pair valid
   * - ``sts_coef_done``, ``sts_coef_data``
     - 1, 12
     - out
     - as in the slice

Timing convention
-----------------

Edges are numbered from the partitions' input registers. In the edge at which a partition's
input register captures ``sym_*``, the partition is at *sample n*. The top captures the same
symbols at the port one edge earlier (n - 1), together with the phase ``ph(n)`` and hold flag
``hold(n)`` that its phase tracker works out for sample n.

Pair slice pipeline
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - n - 1
     - macro read of word ``ph(n)`` (address predicted, see below); top symbol input register
   * - n
     - slice input register, symbol history; coefficient register ``C`` takes the macro's read data
   * - n + 1
     - coarse, fine and truncation products and first compression; update register ``U`` takes
       the updated word
   * - n + 2
     - adder trees; word ``U`` written to the macro at its read address
   * - n + 3
     - coarse sum rounded and limited: DAC code register and truncation error register; fine
       and truncation sums
   * - n + 4
     - top DAC output register (``dac_data``); slice estimate register
       ``E = fine + truncation + far``; slice ADC register takes the sample that the top
       captured at n + 3
   * - n + 5
     - slice cancelled-sample register ``R = sat12(x - E)``, with ``rx_valid``
   * - n + 6
     - top ``rx_data`` output register

The read address for edge n - 1 is ``ph(n-2) + 2`` (mod 4), taken from the slice's own phase
register. It equals ``ph(n)`` except in the two samples after a realignment, when the filters
use the words of the old count. Each word is written back at the address it was read from.

Read-modify-write
~~~~~~~~~~~~~~~~~

A word of phase p read at edge t is captured in ``C`` at t + 1, updated into ``U`` at t + 2 and
written at edge t + 3. Its next read is at t + 4, and the read at t + 3 is of another phase, so a
word is never read and written in one cycle, and every read sees the last update. Write masks
are tied to all ones. A word is written only when its update is enabled, or when a command or a
gain load substitutes a tap. Otherwise the write enable is low.

Symbol history
~~~~~~~~~~~~~~

``s_q[i]`` is the level of the i-th newest symbol of pair q taken by the slice, after the edge of
the sample in question; ``s_q[0]`` is the one taken at that edge if ``sym_valid`` was high. The
own pair holds 42 symbols, the other pairs 34. All shift together when ``sym_valid`` is high.

Coarse replica and DAC code
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For sample n, with ``C`` holding the coarse words of phase ``ph(n)`` and the history as after edge n:

- ``A = sum c_own[i] * s_own[i]`` (i = 0 to 11) ``+ sum c_q[i] * s_q[i]`` (each other pair, i = 0 to 3), 17 bits.
- ``d = clamp((A + 8) >> 4, lo, hi)`` with lo, hi = -64, +63, or -63, +62 while ``cfg_probe`` is 1.
- ``t = sat8(A - 16 d)``.
- Both are registered at n + 3. While the slice is not ready, d and t are registered as 0.

Truncation filter
~~~~~~~~~~~~~~~~~

``T[j]`` is the truncation error history: ``T[0]`` after edge m holds t of sample m - 3, shifted
every cycle, 45 entries. For sample n with ``L' = max(L, 2)``:
``trunc(n) = rnd6(sum u[j] * T[L' - 2 + j])`` (j = 0 to 7), with ``T`` as before edge n + 1. So tap j
of sample n is matched to the code of sample n - 1 - L' - j, which reached ``dac_data`` at edge
n + 3 - L' - j and the ADC at edge n + 3 - j, as the sample of n does.

Fine canceller
~~~~~~~~~~~~~~

``fine(n) = rnd6(sum f_own[i] * s_own[i] + sum f_q[i] * s_q[i])``, own i = 0 to 9, others
i = 0 to 4.

Output stage
~~~~~~~~~~~~

``E(n) = fine(n) + trunc(n) + far(n)`` at n + 4, kept exact in 17 bits, where ``far(n)`` is the estimate that the slice
captured at ``far_data`` at edge n + 2. ``R(n) = sat12(x(n) - E(n))`` at n + 5, where ``x(n)`` is
the ADC sample that the top captured at edge n + 3. ``rx_valid`` is the slice's ready flag at
sample n and the ADC valid of that sample. ``R`` is 0 while ``rx_valid`` is low, except at the
first edge of a slice reset. ``e(n) = R(n)`` is the error of sample n and ``v(n)`` its valid.

Delayed LMS
~~~~~~~~~~~

The words in ``C`` after edge n (phase ``p = ph(n)``, address a) are updated into ``U`` at edge
n + 1 with these terms. ``r`` is the slice's 16-bit dither register after edge n, a Fibonacci
LFSR ``r' = {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]}`` that holds 0xACE1 in reset and shifts at
every edge after it. ``r_rev`` is r with its bits reversed. ``dith(s) = r & (2^s - 1)`` and
``dith_rev(s) = r_rev & (2^s - 1)``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Unit
     - Error and valid
     - New tap
   * - Fine
     - ``e(n-8)``, ``v(n-8)``
     - ``sat12(f + ((e * s[i+6] + dith(sf)) >> sf) - leak)``, with ``leak = (f + dith_rev(sl)) >> sl``
       on leaking taps, else 0
   * - Truncation
     - ``e(n-8)``, ``v(n-8)``
     - ``sat8(u + ((e * T[L' + 6 + j] + dith(st)) >> st))``
   * - Coarse
     - ``e(n - Dc + 1 + L')``, its valid
     - ``sat8(c + ((eg * s[i + 3Dc/4] + dith(sc)) >> sc))``, ``eg = sat12(rnd6(e * g))``

``Dc = 4 * ceil((L' + 8) / 4)``. A coarse tap i of sample k acts on the ADC sample of k + 1 + L',
by which time ``Dl = (3 (L' + 1) + 2) >> 2`` more symbols have been taken, so it covers the lag of
fine tap i + Dl. The leaking fine taps are therefore own-pair taps Dl to Dl + 11 and other-pair taps
Dl to Dl + 3, where these exist. ``s[i+k]`` is the history as after edge n, so with the cadence
kept it holds the symbols of sample n - 8 (k = 6) or n - Dc (k = 3Dc/4). ``T[...]`` is as
before edge n + 1. The fine and truncation error is the latest error of a phase-p sample, and the
coarse error is the latest error of a sample whose DAC code was made in phase p. ``g`` and ``eg``
are taken two edges earlier: ``eg`` is registered at edge n - 1 from the error and ``g`` of that
time, so that the step term of each symbol level can be registered at edge n. The coarse error is
registered at edge n - 2 at the latest, which is why Dc allows L' + 8 cycles.

A word is updated (each tap as in the table) when its unit is enabled for that read, the error's
valid is 1 and ``hold(n)`` is 0. Otherwise ``U`` takes ``C`` unchanged. Each unit's enable is
sampled at the read.

Gain term
~~~~~~~~~

After each truncation update, if ``cfg_gain_enable``, ``cfg_coarse_enable`` and
``cfg_truncation_enable`` are all 1, the gain term moves at the next edge to
``g = sat12(g + ((16 * u0 - g + dith(sg)) >> sg))``, where ``u0`` is the new tap 0 of that word and
r is the dither of that edge. The move takes the enables and step sampled at that truncation
word's read. Tracking is held while coarse or truncation adaptation is off,
so a loaded gain survives until the truncation filter can learn. A ``cfg_gain_load`` strobe
sets ``g = cfg_gain`` at the next edge and marks all four truncation words: at the next write
of each, tap 0 is replaced by ``sat8((cfg_gain + 8) >> 4)`` and the word is written even when
truncation adaptation is off.

Coefficient commands
~~~~~~~~~~~~~~~~~~~~

A write command replaces the named tap in the next word written at address
``cfg_coef_phase`` of the named macro, forcing that write. A read command returns the tap from
``C`` in the next cycle in which ``C`` holds that word. Each ends with ``sts_coef_done``, at most
eight cycles after its strobe.

Clock gating
~~~~~~~~~~~~

Each of the coarse, truncation and fine update registers sits behind its own clock gate. The
gate is open while the unit is enabled or a substitution for it is pending, for three cycles
after both end (so that the words in flight are written), and during reset and the clear. Write
enables and pipeline valids stay on the free-running clock. The gate's test enable is
``scan_en``, as for every clock gate of the design. The gate is then open in scan shift and
follows its enable in scan capture. The registers behind a gate have no hold multiplexer, so a
gate held open through capture would load them on every capture edge.

Reset and clear
~~~~~~~~~~~~~~~

A slice leaves reset at edge z, the first edge at which its internal reset is released, which is
four edges after the first edge at which the top samples ``core_rst_n`` high. It writes zeros to
words 0 to 3 of every macro at edges z + 1 to z + 4. Symbols captured from edge z + 5 on are
taken. The slice is ready from the sample at which its 42nd taken symbol enters the history.

Operating limits
~~~~~~~~~~~~~~~~

Two limits of this arithmetic were found with the reference model, and you should allow for
them when you set the block up.

- A coarse tap's LSB is half an ADC LSB for each symbol level at g = 8, and dithered updates keep
  every coarse tap moving by one or two units while coarse adaptation is on. Over 24 taps this
  leaves a residual of about 1,100 LSB\ :sup:`2`. Clearing bit 0 of ``ADAPT_ENABLE`` once the
  coarse replica has trained stops that motion but does not remove the error. The frozen coarse
  taps keep their last one or two units of dither jitter, at own-pair lags Dl to Dl + 11 and
  other-pair lags Dl to Dl + 3, and the fine canceller spans only part of those lags, where
  its taps leak. The truncation filter sees only the DAC code's truncation error, so it takes
  none of this. Coarse step shifts below about 13 are unstable at g = 8, so the reset value of
  ``STEP`` sets the coarse step to 14.
- The fine canceller covers own-pair lags 0 to 9 and the coarse replica lags Dl to Dl + 11. For
  L' above 12, Dl exceeds 10 and echo at the lags between them is left to neither.

Far echo
--------

Each pair p has a transmit history of its last 2,048 symbols in one ``fakeram7_256x32`` (eight
4-bit codes a word, code i of the word in bits 4i+3:4i, oldest in bits 3:0), written once every
eight symbols, and a window register of 19 symbols. ``w_p[i]`` (i = 0 to 18) holds the level of
the symbol taken ``W + i`` symbols before the newest one that the partition has taken. The window
advances one symbol for each symbol taken and is refilled from the RAM, one word for eight
symbols, so the single port makes two accesses in every eight symbols.

The estimate of sample n uses the window as after edge n - 4, which keeps its phase:
``far(n) = rnd6(sum h[j] * w[j])`` (j = 0 to 9), with the words read for window sample n - 4, of phase ``ph(n - 4)``, which is ``ph(n)`` while the count runs on. The partition's
``far_data`` register at edge m holds ``far(m + 1)``. The top holds two pipeline registers on this
path, so the slice captures ``far(n)`` at edge n + 2.

The error of sample n reaches the far-echo input register at edge n + 8 (slice register at n + 5,
two top pipeline registers). The word of phase ``ph(s)`` read for window sample s (read at s - 1,
``C`` at s) is updated at s + 1 with the error ``e(s - 8)``. That error's estimate used the window of
s - 12, which with the cadence kept is ``w[9 + j]`` now, so
``h = sat12(h + ((e * w[9 + j] + dith(sw)) >> sw))``. The update is done when far-echo adaptation
is enabled, the error's valid is 1, ``hold(s)`` is 0 and the window is valid. The far-echo dither
register is the same LFSR as a slice's, with its own state.

Window move
~~~~~~~~~~~

A change of ``cfg_far_offset`` for a pair moves its window; a reset counts as a move. A move
clears the pair's coefficient words 0 to 3 and drops its words in flight. The window is valid
from the window sample at which the (W + 19)th symbol since the move is taken. The update of
window sample s is done only while the window of s is valid, and the estimate of window sample s
is 0 while the window of s + 1 is not. The history keeps being written through a move.

Top
---

The top holds the port registers at the die edges, the phase tracker, the symbol fan-out to the
five partitions, the pipeline registers between the slices and the far-echo partition, the ring
node with its registers, the two handshakes to the core and the loop-delay meter.

Phase tracker
~~~~~~~~~~~~~

It runs on the symbols in the top's input register. ``ph(n)`` is ``ph(n-1) + 1``, except that it is
0 when the cycle of sample n - 1 completed a realignment, or was the first aligning gap. The
rules are in *Interface* (*Symbol cadence and phase*). ``hold(n)`` is 1 for the four samples from
the first sample with the new phase.

Loop-delay meter
~~~~~~~~~~~~~~~~

A start command sets ``cfg_probe`` of the selected slice. Eight cycles later the probe window
opens for ``N = 2^k`` cycles. In each cycle of the window a 15-bit LFSR ``b' = {b[13:0], b[14] ^ b[13]}``,
seeded with 0x0001 at the start, gives ``p = +1`` if its bit 0 is 1 and -1 otherwise, and the top's
DAC output register takes the slice's code plus p. At the middle of the window the LFSR is seeded
again and the second half sends the first half's sequence negated. The first probe of each half
comes from the seed, so the window opens with p = +1 and its second half with p = -1. The probes
then sum to zero, so a steady DAC code (a saturated replica, for one) adds nothing to any lag. Outside the window p is 0. The meter keeps the
last 32 probes ``P[l]`` (the probe sent at the DAC edge l cycles before) and the selected pair's
ADC register x, and at every edge from the window's first to 31 edges after its last adds
``P[l] * x`` to ``acc[l]`` (26 bits, l = 0 to 31). It then scans l from 0 to 31 for the largest
``|acc[l]|`` (the lowest l on a tie), sets ``METER_LAG`` to that l and ``METER_GAIN`` to
``sat12((-acc[l]) >> (k - 6))``. The DAC's signal is subtracted from the line signal ahead of the
ADC, so a step of +1 in the code lowers the ADC sample by g, and the correlation peak is -g 2^k;
the negation gives the gain in the convention of ``DAC_GAIN`` and the coarse update. ``cfg_probe`` falls eight cycles after the window closes.

Crossings
~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` each go through a two-flop reset synchronizer in each clock
domain, behind the ``reset_sync`` wrapper. Every other register takes the synchronized reset synchronously, so all
other flops are plain scan flops. The datapath has no reset; valids, counters and state do.

Settings go from the ring domain to the core through a toggle handshake: the ring side holds the
set in its own registers and toggles a request; the core sees the toggle through a two-flop
``sync_cell``, captures the set and returns its toggle through another. Status comes back the
same way with the roles exchanged. Every crossing bit is a toggle or a held bus that is qualified
by a synchronized toggle.

The core reset is also synchronized into the ring domain. While it is asserted the ring side sends
nothing and ignores acknowledgements. At reset the core side's seen bit starts from the
synchronized ring toggle, so no stale set is taken. When the reset ends the ring side sends the
whole set again. A command is kept pending in the ring domain until a set that carried it is
acknowledged with the core out of reset. The ring side sees a core reset two or three ring cycles
after it begins, so a command that it took in the three ring cycles before is queued again, ahead
of any command written since, and runs after the reset. Every set that carries a command again
takes the operand fields (the top 30 bits of the set) from a copy kept in the ring domain since
that command's first set, and a set with the live values follows when they differ.

A ring reset returns the settings request to 0 and loads the held set with the defaults, with no
command and no gain load, at the same edge. A toggle that the reset makes therefore carries the
defaults, and the core never takes an earlier set again. The status request is restarted by the
ring reset as the core domain sees it, together with the ring side's acknowledgement, and a core
reset keeps both the request and the snapshot. A toggle on its way to the ring side therefore
always meets a held bus that stays still until it is answered.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after global placement.
Each chain holds flops of one clock and ends on no synchronizer stage. Each partition has two
chains. The top's ``scan_in`` and ``scan_out`` carry the slices' chains in bits 7:0 (slice A in
1:0), the far-echo partition's in 9:8, the top's core chain in 10 and its ring chain in 11.

Floorplan
---------

The outlines below were frozen from the placed and routed trial of every level (see the runs
records). They are derived from the measured cell areas, since the function needs about twice
the cells that the requirements estimated.

Die
~~~

The die is 524.02 x 209.52 um, 2.5 times as wide as it is tall. A square keep-out of
114.78 um (12.0% of the rectangle) at the south-east corner is reserved for the sample-clock PLL;
placement and routing blockages cover it on every layer. The two slice rows (with the edge
margins and a 6.48 um channel between them) set the height, and the width follows from the 2.5
to 1 ratio. In release 1.0, with wider slices, the north row set the height, and the die was
529.20 x 211.68 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
     - Orientation
   * - ``u_slice_a``
     - 6.05, 6.48
     - 156.87 x 95.04
     - R0
   * - ``u_slice_b``
     - 174.53, 6.48
     - 156.87 x 95.04
     - R0
   * - ``u_slice_c``
     - 6.05, 108.00
     - 156.87 x 95.04
     - R0
   * - ``u_slice_d``
     - 174.53, 108.00
     - 156.87 x 95.04
     - R0
   * - ``u_far_echo``
     - 343.01, 123.12
     - 167.29 x 78.30
     - R0
   * - top logic region
     - 331.4 to 409.2 in x, south edge
     - about 78 x 108
     -

The channels are 11.61 um between slices A and B, between C and D and between D and the far-echo
partition, 6.48 um between the two rows, and 8.34 um between the far-echo partition and the
keep-out, so none is wider than 12 um. The loop-delay meter is fenced into a 43.2 um square of
the top logic region, from x = 363.9 um and y = 6.48 um, beside the keep-out and level with the
south slices, near the ADC and DAC pins and the clock entry. ADC and DAC pins are on the south edge west of the
keep-out, symbols and cancelled samples on the north edge, and the ring, resets and scan on the
west edge. ``core_clk`` enters at the keep-out's west side.

The four data buses are placed by the floorplan script, pair by pair, on M5 at 0.432 um (nine
tracks), each pair's bits in order from west to east. A pair whose slice stands in the row along
that edge has its group straight across the 6 um margin from the slice's own pins of that bus.
A pair whose slice stands in the other row has its group at the mouth of the channel between
partitions that is nearest to the slice's pins, and the groups that share a mouth keep the order
of their slices' pins, so that no two cross. Each valid pin stands just west of pair A's group of
its bus. The result is in the table below (x in um of the first and last pin).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - x
     - Position
   * - north
     - ``sym_data[8]`` to ``[11]``
     - 73.64 to 74.94
     - over slice C's symbol pins
   * - north
     - ``rx_data[24]`` to ``[35]``
     - 123.95 to 128.70
     - over slice C's sample pins
   * - north
     - ``sym_valid``, ``sym_data[0]`` to ``[3]``, ``rx_valid``, ``rx_data[0]`` to ``[11]``, ``sym_data[4]`` to ``[7]``
     - 169.21 to 178.28
     - channel between slices C and D (pairs A and B)
   * - north
     - ``sym_data[12]`` to ``[15]``
     - 247.31 to 248.60
     - over slice D's symbol pins
   * - north
     - ``rx_data[36]`` to ``[47]``
     - 297.61 to 302.36
     - over slice D's sample pins
   * - north
     - ``rx_data[12]`` to ``[23]``
     - 345.08 to 349.84
     - channel between slice D and the far-echo partition (pair B)
   * - south
     - ``dac_valid``, ``dac_data[0]`` to ``[6]``
     - 38.89 to 41.92
     - under slice A's DAC pins
   * - south
     - ``adc_valid``, ``adc_data[0]`` to ``[9]``
     - 146.03 to 150.35
     - under slice A's ADC pins
   * - south
     - ``dac_data[14]`` to ``[20]``, ``adc_data[20]`` to ``[29]``, ``dac_data[21]`` to ``[27]``
     - 168.83 to 178.76
     - channel between slices A and B (pairs C and D)
   * - south
     - ``dac_data[7]`` to ``[13]``
     - 212.80 to 215.39
     - under slice B's DAC pins
   * - south
     - ``adc_data[10]`` to ``[19]``
     - 319.88 to 323.77
     - under slice B's ADC pins
   * - south
     - ``adc_data[30]`` to ``[39]``
     - 345.56 to 349.45
     - strip east of slice B (pair D)

The floorplan check holds this order on every placed top, in CI too: a pair's bits in order at
the pitch, and its group opposite its slice or in the nearest channel.

Partitions
~~~~~~~~~~

Each slice's core is one slice row of the die high (92.88 um), and its width comes from its cell
area at the utilization target. Its nine coefficient macros stand in one row across the middle,
at y = 32.4 um, as four mirrored pairs (the west one flipped) and one single macro at the east
end. The pins of each pair face a shared vertical channel of 10.8 um that holds the read and write
registers. The plan's first 7 um did not route: 658 nets had to leave one channel through room for
492 tracks. Soft placement blockages 8 um high keep logic out of each channel's mouths.
The gaps between pairs, which face only the macros' backs, and the strips between the row's
ends and the core's edges have no rows. A cell there could reach the rest of the slice only
through the gap's two mouths, and at release 1.2's netlist the 600 cells in one 5 um gap
overfilled its mouth in global routing. Empty, the gaps' tracks carry nets across the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pair_slice``
     - ``far_echo``
   * - Core area
     - 14,826 um2
     - 13,108 um2
   * - Macros
     - 9 x ``fakeregfile_64x64``, 2,107 um2
     - 8 x ``fakeregfile_64x64``, 4 x ``fakeram7_256x32``, 3,277 um2
   * - Standard-cell area (final, taps included, fill excluded)
     - 6,622 um2
     - 5,183 um2
   * - Utilization, cells over core less macros (the plan's)
     - 52.1%
     - 52.7%
   * - Utilization, cells and macros over core (the sign-off figure)
     - 58.9%
     - 64.5%

The far-echo partition's width is set by its macro row (165.1 um): four groups of two coefficient
macros and one history macro, each history macro mirrored against a coefficient macro of its
pair. At its cell area alone it would be 162.4 um wide, so it ends slightly under its 53%.

Power grid
~~~~~~~~~~

The partitions carry supply on M1 to M5 and present their M5 straps (0.216 um every 5.4 um for
each rail) as supply pins. The grid's M4 to M5 vias on the memories' supply bars have pads
widened to 0.504 um along the bar, so that a pad seen without the memory's own metal is no
narrow M4 shape.

The top carries supply on M6 and M7 and joins the partitions' M5 straps from M6, with the
straps kept 1.5 um off the partitions' north and south edges to clear their pin vias. The M6
straps of each rail stand 5.4 um apart and the M7 straps 4 um apart, both 0.544 um wide, the
widest that the layers allow. A pair of M6 straps, 0.3 um apart, also crosses the middle of
each partition. The static drop analysis loads a hardened partition at the midpoint of each of
its M5 pins. In the first top layout the nearest M6 strap crossed the slices 3.9 um from that
midpoint, and those 3.9 um of 0.216 um pin dropped about 29 mV of the 55 mV measured. The
centre pair puts a via within 0.45 um of every midpoint.

The chip's grid above the block is modelled by feed straps that cross it every 25 um, from
y = 12.5 um, and feed each M7 strap where they cross it (scripts/power_sources.py writes the
points from the floorplan). The static drop is shared as 1% in each partition and 2% in the top.

The requirements set the static drop with each 64x64 memory at 1.5 mW and each 256x32 memory
at 0.8 mW. The partitions' own analyses add those figures to what the memories' Liberty views
draw in the workload (5.9 mW for each 64x64 memory and 3.0 mW for each 256x32 memory), so they
load the memories about five times over; the slice measured 0.94% at 88 mW, 66.5 mW of it in
the memories. The top's analysis loads each partition with its own run's power less the
memories' Liberty share, so that every memory counts at the required figure: 35.0 mW for a
slice and 31.9 mW for the far-echo partition. The memories' views are typical only, so these
powers and the drops that follow from them are estimates.

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a change of function after the base layers
are released can be made in metal alone. Each group holds 19 cells of the regular threshold
flavor, laid in one row: two ``INVx1``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, one each
of ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``XNOR2x1`` and ``AO22x1``, and two ``SDFHx1`` scan flops. The kit has no two-input multiplexer,
so ``AO22x1`` with a spare inverter on the select serves as one. Every input of a group is held
low by one ``TIELOx1`` of its own, and every output is left open.

The groups are placed after global placement, one in each cell of a grid over the core that
is at least a quarter free row. A group takes the free stretch of row in its cell's column
nearest the cell's centre, up to one cell above or below, clear of macros, partitions, their
halos and the keep-out. In a partition it also keeps clear of the channels between macros and
of their mouths, which carry the macros' read and write registers and their nets. The
spares are then locked in place and held out of every repair, resizing and power recovery.
The spare flops are the exception, since a flop held so stops the tree builder. They stay off
the clock tree with their clock pin tied low: on a leaf each would cost clock power in every
cycle and load its leaf, while a change that uses one joins it to the nearest leaf net.

The pitch follows from the wire delay that a change may add. A spare put into an existing path
adds a wire from the path to the spare and one back. At SS an x1 gate drives 6.5 ps per fF
and a signal wire has 0.173 fF and 0.032 kOhm per um, so one leg of d um costs about
1.13 d + 0.0028 d² ps. The plan allows 45 ps a leg, under 5% of the period, which gives
d = 36 um. On a grid of pitch p the farthest free row point lies p from a group in open rows,
and macros stretch that to about 1.3 p, so the partitions use a pitch of 26 um. The top's cells
stand mostly between the slices and the keep-out, and its narrow channels hold only port
buffers and repeaters, which the quarter rule leaves without groups. The top uses twice the
partitions' pitch, which keeps its spares near 1% of its cells.

The count is about 1% of each level's cells, from the scale of the late change: 50 cells in
release 1.1, in a slice of about 42,000, among them 6 new flops and gates that tap 15 existing
registers. A 1% fabric gives the slice 24 groups, which hold 48 spare flops and 408 gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pair_slice``
     - ``far_echo``
     - ``echo_canceller``
   * - Grid
     - 6 x 4, 26 um
     - 7 x 3, 26 um
     - 11 x 4, 52 um
   * - Groups
     - 24
     - 20
     - 10
   * - Spare cells (ties aside)
     - 456
     - 380
     - 190
   * - Share of the synthesized cells
     - 1.1% of 41,923
     - 1.2% of 32,967
     - 1.7% of 11,233
   * - Farthest free row point from a group
     - 35.3 um
     - 40.7 um
     - 245.4 um, at the west end of the channel between the slice rows
   * - One leg at that distance, at SS, from an x1 gate (from ``BUFx2``)
     - 43 ps (23 ps)
     - 51 ps (28 ps)
     -

The figures are from the placements of release 1.2's release run, R34. The top's ten groups
hold 1.7% of its cells, more than the plan's 1%, because the quarter rule keeps every grid cell
that the top's logic area touches. Its channels keep no group, so a change at the far end of a channel pays
for a long leg (about 310 ps from ``BUFx2`` at 245 um, so a repeater would be needed), and
the top's pitch and rule stay open for a later release.

The spares count in utilization and in power (leakage alone, since their inputs are tied), and
in no cell target. The far-echo partition's macro row is about 50 um tall, and since its
channels hold no group, the registers in the middle of that row lie up to 41 um from a group,
beyond the plan's 36 um. A change there drives the leg from a spare buffer. The placement
check holds each level to its group count, each group to its mix, its tie and open outputs,
the slice to a farthest distance of 36 um and the far-echo partition to 42 um.

``scripts/spare_plan.py`` shows which groups of the base slice would serve the late change if
it were made in metal alone. It gives each cell that the late change adds the nearest free
spare of its class (flop, buffer, logic gate), measured from where the revised layout
placed it. On R34's layouts the late change adds 48 cells (6 flops, 15 buffers and 27 logic
gates), and eleven of the 24 groups serve them:

.. list-table::
   :header-rows: 1

   * - Group
     - 11
     - 13
     - 14
     - 15
     - 16
     - 17
     - 19
     - 20
     - 21
     - 22
     - 23
   * - Cells taken
     - 2
     - 3
     - 6
     - 2
     - 2
     - 8
     - 5
     - 8
     - 6
     - 4
     - 2
   * - Farthest cell (um)
     - 45.8
     - 36.5
     - 15.0
     - 13.8
     - 41.0
     - 12.0
     - 18.7
     - 13.5
     - 17.2
     - 54.5
     - 22.9

Half of the cells find their spare within 11.8 um, and the farthest within 54.5 um. The match
is by class, not by function: the late change's five-input gates (``AND5x1``, ``OR5x1``) and
its ``OA331x1`` would each take two or three spare gates of a group, which the groups near the
sample register and the coefficient update hold, and the new flops use 6 of the 48 spare
flops.

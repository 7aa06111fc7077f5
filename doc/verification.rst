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
       in the first cycle after the reset ends, settings and the loaded gain return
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
       alternating patterns in every fine macro, commands to absent units and macros, and reads
       whose select travels in the same settings set as the command
   * - ``test=adc_gaps``
     - Long and single-cycle gaps in ``adc_valid``: no update from a missing sample; the far
       echo adapts at step 15, where most updates come from the dither alone

The bench's runs take about 9 s together in two-state simulation and 23 s in four-state
simulation. The late change has its own test, described in ``eco/README.rst``.

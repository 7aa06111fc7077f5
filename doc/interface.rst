Interface
=========

The block ``echo_canceller`` cancels the near echo, the NEXT and the far echo of one
10GBASE-T port. It takes one ADC sample per pair in every cycle of ``core_clk`` and gives
one DAC code and one cancelled sample per pair in every cycle. This page gives what you see
at the ports and in the registers. The inner pipeline is in the plan (*Echo and NEXT
canceller: plan*).

Ports
-----

Every port is synchronous to the clock named in the table. Buses carry pair A in their lowest
bits, then pairs B, C and D.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 1.067 GHz (0.937 ns), from the sample-clock PLL
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``sym_valid``
     - 1
     - in
     - core
     - Symbols on ``sym_data`` are valid; low in one cycle of every four
   * - ``sym_data``
     - 16
     - in
     - core
     - Transmitted PAM16 symbol of each pair, 4 bits in two's complement
   * - ``adc_valid``
     - 1
     - in
     - core
     - Samples on ``adc_data`` are valid
   * - ``adc_data``
     - 40
     - in
     - core
     - ADC sample of each pair, 10 bits in two's complement
   * - ``dac_valid``
     - 1
     - out
     - core
     - Codes on ``dac_data`` are valid
   * - ``dac_data``
     - 28
     - out
     - core
     - Cancellation DAC code of each pair, 7 bits in two's complement; 0 while ``dac_valid`` is low
   * - ``rx_valid``
     - 1
     - out
     - core
     - Samples on ``rx_data`` are valid
   * - ``rx_data``
     - 48
     - out
     - core
     - Cancelled sample of each pair, 12 bits in two's complement; 0 while ``rx_valid`` is low
   * - ``ring_clk``
     - 1
     - in
     -
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ring_in_valid``
     - 1
     - in
     - ring
     - A ring word is present on ``ring_in_data``
   * - ``ring_in_data``
     - 32
     - in
     - ring
     - Ring word from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ring
     - A ring word is present on ``ring_out_data``
   * - ``ring_out_data``
     - 32
     - out
     - ring
     - Ring word to the next node; 0 while ``ring_out_valid`` is low
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable; also holds every clock gate open
   * - ``test_mode``
     - 1
     - in
     -
     - Test mode; read by no logic in this release, kept as a port
   * - ``scan_in``
     - 12
     - in
     -
     - Scan chain inputs
   * - ``scan_out``
     - 12
     - out
     -
     - Scan chain outputs

In the functional mode ``scan_en`` and ``test_mode`` are 0.

Numbers
-------

A symbol code k (-8 to 7) stands for the PAM16 level a = 2k + 1 (-15 to +15). ADC samples,
DAC codes and cancelled samples are plain two's complement integers in their own LSBs. A DAC
code of +1 changes the analog cancellation signal by one DAC step, and the ADC sees that step
with a gain g (ADC LSBs per DAC step) after the loop delay L.

Symbol cadence and phase
------------------------

The converters sample at 4/3 of the symbol rate, so three symbols arrive in every four cycles.
Each cycle has a phase from 0 to 3, and ``sym_valid`` is low in phase 3. The block keeps its own
phase count:

- After a core reset the count is free. It aligns at the first cycle with ``sym_valid`` low
  that follows a cycle with ``sym_valid`` high: the cycle after it is phase 0, and the
  aligning cycle keeps the phase that the free count gave it.
- A cycle is out of cadence when ``sym_valid`` is high in phase 3, or low in phases 0 to 2
  right after a cycle with ``sym_valid`` high. Each such cycle increments ``CADENCE_ERRORS``.
  A symbol that arrives out of cadence is still taken. The fourth gap of a realignment is
  counted too.
- A gap is a cycle with ``sym_valid`` low that follows a cycle with ``sym_valid`` high, so an
  idle line has no gaps. Out-of-cadence cycles and gaps are counted only once the count has
  aligned.
- When four consecutive gaps fall in the same phase other than 3, each exactly four cycles
  after the one before, the count realigns so that the fourth gap is phase 3, and
  ``REALIGNMENTS`` increments. A gap in phase 3 or at another spacing starts the run again.
  The coefficient updates are held for the four cycles after a realignment; the first
  alignment holds nothing.

Each tap keeps one coefficient for each phase, since the sampling instant within a symbol
repeats every four cycles.

Latency and throughput
----------------------

A symbol captured at the ``sym_data`` port at core edge n is first seen in ``dac_data`` after
edge n + 5: the symbol-to-DAC latency is 5 cycles, within the bound of 6. An ADC sample
captured at edge n gives its cancelled sample on ``rx_data`` after edge n + 3. The ADC sample
captured at edge n + 4 is the one that the replica of the symbols captured up to edge n is
matched to. One sample per pair is accepted and given in every cycle, with no stall.

The loop delay L counts from ``dac_data`` to ``adc_data``: a code that appears on ``dac_data``
after edge m is first seen in the ADC sample captured at edge m + L. L may be 2 to 31.
The DAC's signal is subtracted from the line signal, so a DAC step of +1 lowers the ADC
sample by the gain g, which ``DAC_GAIN`` and ``METER_GAIN`` give as a positive number.

Valids after reset
------------------

After a core reset each pair slice clears its coefficients and then takes symbols. It raises
``dac_valid`` once it has taken 42 symbols, and ``rx_valid`` in each cycle after that in which
the matching ADC sample was valid. ``dac_valid`` and ``rx_valid`` are the AND of the four
slices' flags. While a flag is low its data is 0. Symbols and ADC samples that arrive while a
reset or the clear is in progress are dropped. An ADC sample with ``adc_valid`` low gives a
cancelled sample with ``rx_valid`` low, and no coefficient is updated from its error.

Register ring
-------------

The four blocks of a chip share one ring of 32-bit words on ``ring_clk``. Each node registers
the word that it receives and passes it on one cycle later. A word is a request or a response:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``response``
     - 0 for a request, 1 for a response
   * - 30
     - ``write``
     - 1 for a write, 0 for a read
   * - 29:28
     - ``hops``
     - In a request, the number of nodes still to pass
   * - 27:25
     - reserved
     - 0 in requests; 0 in responses
   * - 24
     - ``error``
     - In a response, 1 when the address is not mapped, the register is read-only, or a command
       was refused
   * - 23:16
     - ``address``
     - Register address
   * - 15:0
     - ``data``
     - Write data; in a response, the register's value after the access

A node takes a request whose ``hops`` is 0: it makes the access and sends the response in the
same slot. It forwards a request with a larger ``hops``, lowered by one, and forwards every
response unchanged. So the node that is n places after the controller answers requests with
``hops`` = n, and no strap is needed. One word can enter in every ring cycle, and the node keeps
answering while the core is in reset. Bits of a register that the table does not name read 0
and ignore writes. A write response carries the value as stored, after any limit is applied.

Registers
---------

Settings are held in the ring clock domain and sent to the core as one set (see *Settings
transfer*). Status is sent from the core to the ring domain in the same way, and a read gives
the last status that arrived. The reset values are those after a ring reset. The status
registers have none. After a ring reset ``STATUS`` [13:3] and the registers from 0x21 on read 0
until the first status set arrives, which with the core running is one or two ring cycles
after the reset ends. That set carries the status of the time the reset ended.
``COEF_READ`` [15] then takes the core's value.

.. list-table::
   :header-rows: 1
   :widths: 8 20 6 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENTITY``
     - R
     - 0xEC01
     - Block identity
   * - 0x01
     - ``ADAPT_ENABLE``
     - RW
     - 0x0000
     - [0] coarse, [1] truncation, [2] fine, [3] gain term, [4] far echo
   * - 0x02
     - ``STEP``
     - RW
     - 0xE78E
     - Step shifts: [3:0] coarse, [7:4] truncation, [11:8] fine, [15:12] gain term
   * - 0x03
     - ``STEP_FAR``
     - RW
     - 0x00AA
     - [3:0] far-echo step shift, [7:4] fine leak shift
   * - 0x04 to 0x07
     - ``LOOP_DELAY_A`` to ``_D``
     - RW
     - 0x0008
     - [4:0] loop delay L of the pair in cycles; a write below 2 is stored as 2
   * - 0x08 to 0x0B
     - ``DAC_GAIN_A`` to ``_D``
     - RW
     - 0x0200
     - [11:0] DAC gain g of the pair, signed, 6 fraction bits (0x200 is 8.0). A write loads
       the slice's gain term (see *Gain load*)
   * - 0x0C to 0x0F
     - ``FAR_OFFSET_A`` to ``_D``
     - RW
     - 0x0010
     - [10:0] far-echo window offset W in symbols, stored limited to 16 to 2000. A write
       that changes it moves the window
   * - 0x10
     - ``METER_CONTROL``
     - RW
     - 0x00A0
     - [1:0] pair under measurement, [7:4] window exponent k (window of 2^k cycles), stored
       limited to 6 to 15
   * - 0x11
     - ``COMMAND``
     - W
     - 0x0000
     - [3:0] 1 start meter, 2 load meter result, 3 write coefficient, 4 read coefficient.
       Other codes are refused. Reads 0
   * - 0x12
     - ``COEF_SELECT``
     - RW
     - 0x0000
     - [2:0] unit (0 to 3 slices A to D, 4 far echo), [6:3] macro, [8:7] phase,
       [11:9] tap within the word
   * - 0x13
     - ``COEF_DATA``
     - RW
     - 0x0000
     - [11:0] coefficient to write, signed; an 8-bit coefficient takes bits 7:0
   * - 0x20
     - ``STATUS``
     - R
     -
     - [0] core in reset, [1] a setting written (or a reset) not yet sent, or a set in flight
       (one that carries only a command included), [2] command pending,
       [6:3] slices A to D ready, [7] far echo ready, [11:8] far-echo windows A to D valid,
       [12] meter busy, [13] meter result valid
   * - 0x21
     - ``CADENCE_ERRORS``
     - R
     -
     - Cycles out of cadence since the core reset, saturating at 0xFFFF
   * - 0x22
     - ``REALIGNMENTS``
     - R
     -
     - Phase realignments since the core reset, saturating at 0xFFFF
   * - 0x23
     - ``METER_LAG``
     - R
     -
     - [4:0] measured loop delay
   * - 0x24
     - ``METER_GAIN``
     - R
     -
     - [11:0] measured DAC gain, signed, 6 fraction bits
   * - 0x25
     - ``COEF_READ``
     - R
     -
     - [11:0] coefficient read by the last read command (sign-extended from 8 bits for
       coarse and truncation words), [15] toggles when a read completes
   * - 0x26 to 0x29
     - ``GAIN_TERM_A`` to ``_D``
     - R
     -
     - [11:0] present gain term of each slice

Every other address is not mapped.

Commands
--------

A write to ``COMMAND`` queues one command. While a command is pending (``STATUS`` [2]) a
further command write is refused with the ``error`` bit, and has no effect. Commands run in the
core in the order written, and a command finishes before the next one starts.

A coefficient command ends within 16 core cycles of reaching the core, at every unit, even when
its set also moves a far-echo window. When no settings set is in flight as the command is
written, ``STATUS`` [2] therefore reads 0 again in a read that enters the node seven ring cycles
after the command write, or earlier.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Command
     - Effect
   * - 1
     - start meter
     - Runs the loop-delay meter on the pair in ``METER_CONTROL`` (see *Loop-delay meter*)
   * - 2
     - load meter result
     - Copies ``METER_LAG`` into ``LOOP_DELAY`` and ``METER_GAIN`` into ``DAC_GAIN`` of the
       pair in ``METER_CONTROL``, in the ring domain, as if written; refused while
       ``STATUS`` [13] is 0
   * - 3
     - write coefficient
     - Writes ``COEF_DATA`` into the tap that ``COEF_SELECT`` names
   * - 4
     - read coefficient
     - Reads the tap that ``COEF_SELECT`` names into ``COEF_READ``

Coefficient macros are numbered within each unit. In a slice, macros 0 to 2 hold the 24 coarse
taps, macro 3 the 8 truncation taps and macros 4 to 8 the 25 fine taps. In the far-echo unit,
macro 2q and 2q + 1 hold taps 0 to 4 and 5 to 9 of pair q. The tap order in each word is given
in the plan (*Coefficient words*).

Settings transfer
-----------------

All settings and the pending command travel to the core as one set, through a toggle handshake
with the data held in the ring domain. A set is sent whenever a setting is written or a command
is pending, once the previous set has been acknowledged. A ring write therefore reaches the core
within about four ring cycles. Settings written in one ring cycle arrive together, and a
command arrives with the settings written before it.

- A setting takes effect in the core at the edge after the set arrives.
- A change of ``ADAPT_ENABLE`` or a step takes effect for the coefficient words read from
  that edge on. Words already being updated finish with the old setting.
- A change of ``LOOP_DELAY`` takes effect one sample after an enable or step sent in the same
  set. In the plan's terms (*Timing convention*, *Delayed LMS*), every use of L' for sample n
  takes the value that the slice captured at edge n - 2, one edge before the read of that
  sample's words. The uses are the coarse error's sample, Dc, the truncation taps of the
  estimate and of the update, and the leak span.
- A change of ``FAR_OFFSET`` moves that pair's window at once (see *Window move*).

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write while the previous set is still in flight
     - The register takes the value at once; it is sent with the next set, after the
       acknowledgement. Only the last value written before a set is sent reaches the core.
   * - Ring write while the core is in reset
     - The register takes the value; the set is sent once the reset ends, so the write is
       applied after the reset.
   * - Command written while the core is in reset
     - The command stays pending and runs after the reset ends.
   * - Command in flight when a core reset begins
     - When ``STATUS`` [2] is 1 at the last ring edge before ``core_rst_n`` falls (a read
       answered at that edge shows it), the command runs after the reset ends, ahead of any
       command written since. It may also have run before the reset. A command whose [2] had
       cleared by then does not run again. A command sent again after the reset keeps the
       ``COEF_SELECT``, ``COEF_DATA`` and ``METER_CONTROL`` of the set that first carried it;
       values written to them since go with the next set.
   * - Two ring writes to one register in a row
     - The second wins.
   * - Coefficient write against an update of the same word in flight
     - The written value replaces that tap in the next write of its word; the update of that
       tap is discarded, and the other taps of the word keep their updates. Adaptation then
       continues from the written value.
   * - Coefficient read after a write of the same tap
     - Returns the written value, since a command finishes before the next one starts.
   * - Coefficient read against an update in flight
     - Returns the word as read for the filter in the next cycle of its phase, so it may be one
       update older than the macro.
   * - Coefficient write to a slice during its clear after reset
     - Cannot happen: commands wait for the core to leave reset, and the clear ends before a
       command is taken.
   * - ``DAC_GAIN`` write (gain load) while the gain term is tracking
     - The loaded value replaces the gain term; tracking continues from it.
   * - Gain load and coefficient write to tap 0 of a truncation word in one settings set
     - Both replace that tap, and the write is applied last. The written value wins for its
       word. The other three words take the load.
   * - Window move while the window refill or the history write is in flight
     - The move wins: the pair's coefficients are cleared, and its estimate and updates are
       held as *Window move* in the plan gives. The history keeps being written.
   * - Meter started while it is busy
     - Restarts it. The old window's probes stop, the accumulators are cleared and a new
       window begins, whose correlation counts only its own probes. A restart on another pair
       lifts the old pair's limit at once.
   * - ``METER_CONTROL`` write while the meter runs
     - Applies from the next start, since the meter takes the pair and k at each start.
   * - Probe at a full-scale DAC code
     - While the meter's window is open, the selected slice limits its code to -63 to +62,
       so the code plus the probe always fits in 7 bits and is sent exactly.
   * - ADC code at full scale (-512 or +511)
     - Taken as a sample like any other; the coefficients adapt on it.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - Every core register that has a reset returns to it, the slices and the far-echo
       partition clear their coefficients, and the phase count, meter and counters restart.
       ``dac_valid`` and ``rx_valid`` fall at the first core edge after ``core_rst_n`` falls
       and stay low until the slices have taken 42 symbols. The ring
       node keeps answering, ``STATUS`` [0] is 1, and status reads give the last status from
       before the reset. After a reset of four ring cycles or more, the first status set is
       taken in the core cycle in which the reset ends, before any partition is ready, so it
       reads 0 in ``STATUS`` [13:3]. The far-echo partition shows ready in the next set, a few
       ring cycles later. When the reset ends, all settings are sent to the core again, so the
       loop delay, gain and enables in the ring registers apply at once. The gain term is 0
       until the first set after the reset loads it (see *Gain load*), so ``GAIN_TERM`` reads 0
       in the status sets before that load.
   * - ``ring_rst_n`` alone
     - Every ring register returns to its reset value, ``ring_out_valid`` is low until the
       reset ends, and the defaults are then sent to the core, which applies them (adaptation
       off). A set in flight when ``ring_rst_n`` falls is applied or dropped before the
       defaults, and a command in it runs at most once. The defaults reach the core within
       four ring cycles after the reset ends, and load no gain term. Core data flow goes on.
       The slices' coefficients are kept. The far-echo window of each pair whose offset is not
       16 moves, which clears that pair's coefficients.
   * - Both
     - Both of the above.

A port takes nothing while the logic behind it is in reset: ring words that arrive during a
ring reset are dropped, and core inputs during a core reset are dropped. A ring reset ends at
the second ring edge that samples ``ring_rst_n`` high, and words at those two edges are
dropped. An access in the first ring cycle after a ring reset ends is answered normally.

Gain load
---------

A write of ``DAC_GAIN`` (or a load of the meter result) loads that slice's gain term with the
written value. It also writes tap 0 of all four truncation words with the matching main tap
g / 16, rounded and limited to 8 bits, so that the gain term and the truncation filter agree.
The first settings set after a core reset loads the gain term of every slice in the same way.

Loop-delay meter
----------------

A start command opens a probe on the pair in ``METER_CONTROL``. The selected slice first limits
its code to -63 to +62. Eight cycles later the meter adds a pseudo-random +1 or -1 to that pair's
``dac_data`` in each of 2^k cycles, and correlates the pair's ADC samples with the probe over lags
0 to 31. It then finds the lag of the largest magnitude, which becomes ``METER_LAG``, and the
peak divided by 2^k, which becomes ``METER_GAIN`` with 6 fraction bits. The limit is lifted eight
cycles after the last probe. A start clears ``STATUS`` [13] until its result is ready. A
sample with ``adc_valid`` low counts as 0, so ``METER_GAIN`` is low by the share of missing
samples. The exact sequence and arithmetic are in the plan (*Loop-delay meter*).

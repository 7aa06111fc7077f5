Late change: no adaptation on full-scale ADC samples
====================================================

The second revision of the pair slice takes a full-scale ADC code (-512 or +511) as an
overload. For every sample at either code, the slice drops its coefficient and gain updates
that use the error of that sample. The rest of the slice, the ports and the registers are the
same as in the base revision, and the cancelled sample on ``rx_data`` is still given.

The coefficient groups use errors of different samples, so each group has a clip flag of its
own. The flag is decoded from the slice's ADC sample register into ``rx_clip``, beside
``rx_valid``, and it follows the error through the same registers as that error's valid.

.. list-table::
   :header-rows: 1

   * - Group
     - Error of the update
     - Valid and clip flag
     - Gated
   * - Fine and truncation
     - ``e(n-8)``
     - ``error_valid_3``, ``error_clip_3``
     - six fine and truncation write enables, the fine and truncation words in ``U``
   * - Coarse
     - ``e(n - Dc + 1 + L')``
     - ``coarse_level_valid``, ``coarse_level_clip``
     - three coarse write enables, the coarse words in ``U``
   * - Gain term
     - the truncation update
     - ``gain_move``
     - the gain move, which follows the truncation update and so needs no flag

A gain load and a coefficient command still write their tap on a full-scale sample, since
neither uses the error.

The flag is decoded after the ADC sample register and not ahead of it, because the slice's
``adc_data`` input delay leaves no room for the comparator. A first layout of the change with
the flag decoded at the port missed setup by 128 ps on the path from ``adc_data[9]``. The
patch therefore registers the flag one edge later, with ``rx_data``, which aligns it with the
error all the same.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``late_change.patch``
     - RTL change against ``rtl/`` (``output_stage``, ``coefficient_update``, ``pair_slice``)
   * - ``late_change_tb.sv``
     - testbench of ``echo_canceller`` at its ports for the change
   * - ``new_cells.py``
     - list of the cells that the change adds, from the base and patched netlists
   * - ``pair_slice_eco.tcl``
     - change on the routed pair slice database

The RTL in ``rtl/`` stays as it is, so that the build of the base revision is unchanged.
``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch to the copy. It
does this again whenever the patch or a file in ``rtl/`` changes, and every target below
starts from it. The make include of the change is in ``tools/``.

Testbench
---------

The testbench loads known taps into slice A over the register ring, adapts on ADC samples
pinned at one code, and reads the taps and ``GAIN_TERM_A`` back with adaptation off. It
checks three coarse, two truncation and two fine taps in each of the four phases:

.. list-table::
   :header-rows: 1

   * - Step
     - ADC samples
     - Expected
   * - clipped high
     - all +511
     - no tap and no gain term moves
   * - clipped low
     - all -512
     - no tap and no gain term moves
   * - control high
     - all +510
     - every group moves in every phase, and the gain term moves
   * - control low
     - all -511
     - every group moves in every phase, and the gain term moves
   * - mixed
     - +511 and -512 in phase 1, random within ±300 otherwise
     - fine and truncation words of phase 1 and coarse words of phase 0 hold, all others move

In the mixed step the coarse words that hold are those of phase (1 - L' - 1) mod 4, which is
0 at the loop delay of 8 used here. The steps are 10 (coarse and truncation), 6 (fine) and
4 (gain term), and each step adapts for 2,000 cycles.

``make eco-test`` builds it with the patched copy and runs it. The log is
``build/eco/test/run.log``, and the target fails unless the last line is ``BENCH PASS``. It
gives the second row below, and the other rows come from the same testbench built on other
copies of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - base (``rtl/``)
     - ``BENCH FAIL clipped high: coarse words of phase 0 moved``
   * - patched (``build/eco/rtl``)
     - ``BENCH PASS``, in 46 us of simulated time (about 1 s)
   * - patched, in the four-state simulation of ``tools/sim.mk``
     - ``BENCH PASS``, with the same figures
   * - patched, with the coarse update gated by ``error_clip_3`` in place of
       ``coarse_level_clip``
     - ``BENCH FAIL mixed: coarse words of phase 0 moved``

The last row is a deliberately misaligned copy, made by hand, which shows that the mixed step
finds a flag taken from the wrong sample.

Project testbench on the patched RTL
------------------------------------

The reference model computes either revision. In the second revision it drops the coarse,
truncation, fine and gain updates of every full-scale sample, with the flag of each group
aligned as in the table above. ``model/make_cases.py --revision 2`` writes the cases of the
second revision into ``tests/cases_rev2``, with the same files as ``tests/cases``. Without the
option the script writes the base cases into ``tests/cases`` exactly as before.

The design description of the revision, ``designs/pair_slice_eco.json``, names the patched
copy and the project's testbench. Its twelve runs are those of the base, and the four runs
that have a case take the second revision's case with ``+case``. You run them after
``make eco-rtl`` with the sign-off configuration of the revision:

.. code-block:: sh

   signoff run signoff/pair_slice_eco.toml --only design,bench

The same runs on the base RTL, or without ``+case``, give the other columns of the table:

.. list-table::
   :header-rows: 1

   * - Run
     - Base RTL, base cases
     - Base RTL, revision 2 cases
     - Patched RTL, base cases
     - Patched RTL, revision 2 cases
     - Full-scale ADC samples in the revision 2 case
   * - ``workload``
     - pass
     - fail, 11 mismatches from edge 179
     - fail, 11 mismatches from edge 179
     - pass
     - 72
   * - ``fullscale``
     - pass
     - fail, 11 mismatches from edge 139
     - fail, 11 mismatches from edge 139
     - pass
     - 8,768
   * - ``adc_gaps``
     - pass
     - fail, 11 mismatches from edge 153
     - fail, 11 mismatches from edge 153
     - pass
     - 70
   * - ``converge``
     - pass
     - pass
     - pass
     - pass
     - 0
   * - the other eight runs
     - pass
     - pass
     - pass
     - pass
     - no case

Each RTL passes all twelve runs with the cases of its own revision, in about 8 s for the
twelve together. In the crossed runs the first mismatches follow the first full-scale samples
after ``rx_valid`` rises, where the two revisions first write different taps. The first
difference is on ``dac_data``, at edges 171, 135 and 148. The ``converge`` case has no
full-scale sample, so its expected outputs are the same in both revisions. The four case runs
give the same outcome in the four-state simulator of ``tools/sim.mk``.

Cells
-----

``make synth-eco`` synthesizes the patched copy into ``build/eco/synth`` with the recipe of
the base netlist (the same libraries, barred cells, constraints and threads), and keeps the
stages that the equivalence check takes as hints. The base was synthesized again in the same
way and gave a netlist identical to ``build/pair_slice/synth.v``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Estimated slack (ps)
   * - base (``build/pair_slice/synth.v``)
     - 41,923
     - 3,916
     - 7,470.0
     - 0
   * - patched (``build/eco/synth/synth.v``)
     - 40,519
     - 3,922
     - 7,321.7
     - +3

The six new registers are ``u_output_stage.rx_clip``, ``u_coefficient_update.error_clip_1``
to ``error_clip_3``, ``scaled_error_clip`` and ``coarse_level_clip``. A new synthesis maps the
whole slice afresh, so its cell count (1,404 fewer) says nothing about the change. The change
itself is the cones of the new registers, which the layout takes as they are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Function
   * - ``SDFHx1`` flops
     - 6
     - the clip flags
   * - gates of the flags' inputs, copied from the patched netlist
     - 22
     - decode of -512 and +511 from ``sample``, selection of the coarse flag by
       ``error_delay`` and its decode, and the inverters from ``QN`` of one flag to ``D`` of
       the next
   * - ``BUFx2`` taps
     - 15
     - one beside each base register that the copied gates read, so that those gates load
       the register's own wires with one pin
   * - ``AND2``, ``OR2`` and ``INV``
     - 5
     - gating of the coarse, fine and truncation update conditions
   * - buffers of the drive repair
     - 2
     - on the decode's two long nets to the output stage
   * - Total
     - 50
     - within the 200 cells allowed for each slice master

Change on the routed database
-----------------------------

``new_cells.py`` lists the new registers of the patched netlist and the gates of their inputs,
back to ports and to registers that the base netlist also holds, which keep their names.
Buffers are left out. It adds three lines for the update conditions. ``make eco-cells``
writes the list to ``build/eco/new_cells.txt``.

``pair_slice_eco.tcl`` runs in the router as a stage of the flow, with the environment of the
pair slice (``LEVEL=pair_slice``, its ``FLOW_SDC``, ``THREADS=4`` and the flow's ``SEED``) and
three settings of its own: ``BUILD_DIR=build/pair_slice_eco``, ``ECO_START``, the routed base
database ``build/pair_slice/routed.odb``, and ``ECO_CELLS``, the list. ``make eco`` runs the
whole chain: the patched copy, its synthesis, the list, the script, the finishing stage of the
flow on ``build/pair_slice_eco`` and the GDS merge into ``build/pair_slice_eco/final.gds``.
Like the flow's stages, the script and the finishing stage run again only when the content
of a file that they read has changed.

The targets read the base layout and never remake it, so that the change always starts from
the frozen base database, and nothing is written into ``build/pair_slice``. You build
the base first with ``make gds-pair_slice``, and ``make eco`` stops if its netlist,
constraints or routed database is missing.

The script does these steps:

1. Reads the routed database and the constraints, and starts incremental global routing.
2. Creates the listed cells. Registers keep their RTL names, and gates are named ``eco``
   with their number. A gate that reads a base register reads it through a ``BUFx2`` of its
   own, placed on the register (``eco_tap_N``); without the taps the decode's wires on the
   ADC sample register's outputs had cost the slice 63 ps of setup.
3. Connects each new flop to the clock leaf and scan enable of the register whose valid it
   sits beside, and puts it into that register's scan chain just ahead of it.
4. Finds each update condition from a register that feeds it alone (through buffers and
   inverters), moves the driving gate to a new net, and gates that net with the clip flag.
   Whether the gate's output is the condition or its complement is read from its Liberty
   function with the register at 0: an AND2 where it is the condition, an inverter and an OR2
   where it is the complement (in 1.1 the coarse and truncation conditions).
5. Places the new cells at the middle of the cells that they connect, locks every other cell,
   legalizes, and unlocks them again.
6. Repairs slew, capacitance and fanout on the new cells' output nets alone, with a margin of
   30%, while every base cell and net is held by the database's don't-touch flag, and
   legalizes what the repair added with the base cells locked. The copied gates are sized for
   the patched synthesis's wires; in the base layout two decode gates beside the sample
   register drive the output stage 100 um away, and broke the 0.32 ns slew limit at the slow
   corner (0.389 ns) until the repair resized them and buffered their nets.
7. Reports hold at the new flops on placement estimates.
8. Removes the wires of every touched net, ends incremental global routing and routes again
   in detail, then checks antennas.
9. Walks both scan chains from their ports and writes the new order to ``scan_chains.txt``.
10. Writes ``routed.odb``, ``routed.def`` and ``routed.v``.

The finishing stage of the flow then fills the rows, extracts the wires and times the
result. Two runs of the script gave the same database. ``make eco`` on the current base
layout gives these figures:

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Late change
   * - Cells of the final layout
     - 52,132
     - 52,182 (50 added)
   * - Cells moved, removed or resized
     -
     - 0 of the base's
   * - Cell area after fill (um\ :sup:`2`)
     - 6,299.5
     - 6,305.2
   * - Nets routed again
     -
     - 79, with 0 detailed-route violations and 0 antenna violations
   * - Scan chains (flops)
     - 1,958 and 1,958
     - 1,958 and 1,964, the base order with the new flops inserted
   * - Setup WNS, slow corner, extracted (ps)
     - +8.5
     - +8.5
   * - Hold WNS, fast corner, extracted (ps)
     - +13.8
     - +13.8
   * - Hold at the new flops, placement estimate (ps)
     -
     - +30.5 or more
   * - Slew at the inputs of the new cells, slow corner, placement estimate (ps)
     -
     - 212.8 at most, against the limit of 320

These are the flow's own reports of the layouts that the release run of 1.1 rebuilt; the
sign-off figures of the revision are in the runs' records.

The frozen check of sign-off finds the same 50 added cells and no start cell moved, removed
or resized.

Equivalence and sign-off
------------------------

``make eco-equivalence`` checks ``build/pair_slice_eco/final.v`` against the patched RTL in
``build/eco/rtl``, with the job of the base check and, as hints, the stages of both the patched
and the base synthesis. Its folder is ``build/pair_slice_eco/equivalence_final``. The two are
equivalent, with ``scan_en``
held at 0 and the scan outputs removed as in the base check. The fill cells of the final
netlist are dropped as cells without logic. With ``ECO_SOURCES`` set to the files of
``rtl/``, the same target finds the netlist not equivalent to the base RTL, and the first
difference is the write enable of macro 3.

The revision's reference netlist is made by the same script, run with ``ECO_NETLIST`` on the
base synthesized netlist alone (``make eco-golden``, ``build/eco/golden/golden.v``). It adds
the same cells but the drive repair's (48), ties the new flops' scan inputs low since that
netlist has no scan, and places and routes nothing. ``make eco-equivalence
ECO_EQUIV_NETLIST=build/eco/golden/golden.v`` proves it equivalent to the patched RTL. It
keeps the base synthesis's structure where the RTL did not change, so sign-off's equivalence
check can pair the layout with it. In 1.1 the patched synthesis built the coarse error's
scaled product in another form than the base synthesis; with its stages alone as hints both
checks ended undecided on four bits of that product after 30 minutes, and with the base
synthesis's stages added the reference netlist's check passes in about 10 minutes. Against the patched RTL synthesized afresh, whose adders came
out in another structure, that check left 43 registers of the unchanged coarse replica
undecided, and failed.

The revision is signed off with ``signoff/pair_slice_eco.toml``, a variant of the pair slice
(``pair_slice-eco``). It includes the limits of the pair slice, takes the design description
``designs/pair_slice_eco.json``, the reference netlist and the files of
``build/pair_slice_eco``, allows at most 200 cells added or moved, and freezes the base
layout:

.. code-block:: toml

   [frozen]
   start = "build/pair_slice/routed.def"
   keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
   except = ["u_coefficient_update.*_clip*", "u_output_stage.rx_clip*"]

Only the six new flops need an exception, as new sinks of the clock tree. The added gates
change no item that is kept.

What stays frozen
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Clock tree
     - no clock cell is added, moved or resized. The new flops join two existing leaves
       (35 and 32 sinks before, 37 and 36 after, against 38 on the fullest leaf of the slice), whose
       wires are routed again.
   * - Macros and pins
     - unchanged
   * - Power grid
     - unchanged. The new cells take their supply from the rows.
   * - Placement
     - every base cell keeps its place, orientation and size
   * - Scan
     - both chains keep their ports and their order. The six new flops join chain 1, whose
       inversion count changes with them.

``make scan-shift-eco``, one of the project's own checks, shifts both chains of the revision in
their new order through the final netlist, and passes.

Open items
----------

- Eight gates of the ``error_delay`` decode are copied from the patched netlist, where the
  base layout already has an equal decode. Reusing it would save them.

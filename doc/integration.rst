Chip integration
================

The block ``echo_canceller`` is the echo and NEXT canceller of one 10GBASE-T port, a hardened
macro of 524.02 x 209.52 um in the ASAP7 kit. Your chip places four copies, one per port. Each
copy leaves a square of 114.78 um at one corner free for that port's sample-clock PLL, which
drives the block's ``core_clk``. The copies talk to each other only over the register ring.
This guide tells you what you receive, how to place and connect the copies, and which figures
are estimates. The function, ports and registers are in *Interface*, and the pipeline and
floorplan in *Echo and NEXT canceller: plan*.

What you receive
----------------

``make handoff`` writes the views of every level of both revisions into
``build/handoff/base`` and ``build/handoff/eco``, one folder a level. For the chip you need
the top, ``echo_canceller``. The partitions' folders let you run timing or checks inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, with the partitions merged into the top
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``echo_canceller_MODE_CORNER.lib``
     - timing views of the top for the modes ``func`` and ``shift`` at the corners ``slow``,
       ``fast`` and ``typical``, each written in a session of its own mode and corner (see
       *Timing views and modes*)
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing views of a partition, each written in a session of its own corner
   * - ``LEVEL.v``
     - final netlist, fill and tap cells included
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics as sign-off extracted them, one file for each corner that it timed
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and scan shift modes in plain SDC
   * - ``manifest.json``, ``SHA256SUMS``
     - what each file is, where it came from and how it was checked; checksums

The manifest gives each file's size and SHA-256, the commit and whether the work tree was
clean, and for each level the sign-off run that judged its layout (name, verdict and the
checksums of the DEF and GDS that it read). Each file is checked before it is listed. The
GDS must equal the file that sign-off read. The netlist must equal the one that sign-off wrote
from the DEF that it judged, fill and tap cells aside. The top's LEF and Liberty are written
from a database whose DEF must equal the judged DEF. Each constraints file is written from the
mode constraints that sign-off read, and must read alone (see *Constraints*). A
partition's LEF and Liberty must equal the views that the top's sign-off read, where that
revision's top has a sign-off run, and the manifest lists them as unchecked until one has
read them. Where a check fails, the manifest lists the problem,
``SHA256SUMS`` is not written and ``make handoff`` fails. Check the files you receive with
``sha256sum -c SHA256SUMS`` in the revision's folder.

For release 1.1 (commit daea28b), ``make handoff`` ran in the checkout of the release run R29,
after its sign-off, and both manifests passed with 36 files each on a clean tree. For release
1.0 (commit 6671ccc) it ran in the checkout of R22.

The outlines, pin positions, pin table, timing, clock arrival and drop figures in this guide
are those of release 1.1 (release run R29); 1.1's outlines are smaller than 1.0's.

The three parasitic files of a level are identical, since one set of RC rules serves every
corner in this kit.

Constraints
-----------

The constraints of each level are plain SDC and source no other file. They are written by the
router on the final layout and its parasitics from the mode constraints that sign-off read, so
they hold the same clocks, case analysis, exceptions, drivers, loads and derates. The clocks are
propagated. Each port delay names its clock and, as its reference pin, the clock pin of the
register whose arrival is nearest the mean clock arrival at the slow and fast corners. The port
budgets therefore count from the block's own clock tree at whatever corner you time, and the
pin is in the level's netlist. Sign-off picks that register at each corner in turn, in its own
timer, so its reference can differ from the shipped one by about a picosecond of clock
arrival.

``make handoff`` reads each constraints file in a fresh session of OpenSTA with nothing but the
level's netlist, the SPEF of one corner and the Liberty views of that corner (the kit's cells
and memories, and for the top the partitions' views of the hand-off), once for each mode and
corner. The check fails on any warning or error that it does not know, on an ideal clock, on
any warning of ``check_setup``, on an input other than a clock that does not arrive against a
clock at both min and max, and on an output that a path reaches unconstrained. Its logs are in
``build/handoff/checks``, and the manifest records its verdict for each file. ``make
handoff-check-negative``, which ``make handoff`` runs, takes one input delay out of a copy of
the top's functional constraints and passes only if the check then fails on that port.

The kit's Liberty view of the clock gate ``ICGx1_ASAP7_75t_R`` puts a condition on its falling
clock arc that disables the default arc when the gate is held open, as ``scan_en`` holds it
in the shift mode. A timer then leaves the registers behind the partitions' clock gates
untimed. Sign-off and the check read a copy of the kit's sequential views without that
condition, and you must do the same to time the shift mode inside a partition.

Placing the four copies
-----------------------

The abstract blocks M1 to M7 over the whole outline except the keep-out, and leaves M8 and the
layers above free, so your grid and your signals can cross the block there. The keep-out is
free on every layer. The LEF still states a rectangular outline, because the kit's technology
LEF has no overlap layer to describe the notch, so tell your placer that the PLL may overlap
the block's outline inside the keep-out.

You may place a copy in any orientation that keeps the layers' directions: R0, MX, MY or R180.
Turns by 90 degrees are not allowed. The block's pins on the north and south edges are on M5,
which runs north to south, its pins on the west edge are on M4, which runs east to west, its
supply straps are on M7, which runs north to south, and the kit's cells allow no turned
placement. Every orientation moves the keep-out, and the PLL with it, to another corner:

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Orientation
     - Keep-out corner
     - Keep-out, from the copy's lower-left corner (um)
     - Edges
   * - R0
     - south-east
     - x 409.23 to 524.02, y 0 to 114.78
     - converters south, symbols and cancelled samples north, ring and test west
   * - MY
     - south-west
     - x 0 to 114.78, y 0 to 114.78
     - converters south, symbols and cancelled samples north, ring and test east
   * - MX
     - north-east
     - x 409.23 to 524.02, y 94.74 to 209.52
     - converters north, symbols and cancelled samples south, ring and test west
   * - R180
     - north-west
     - x 0 to 114.78, y 94.74 to 209.52
     - converters north, symbols and cancelled samples south, ring and test east

In every orientation the PLL sits in the keep-out, and ``core_clk`` enters on the converters'
edge 1.98 um outside the keep-out's side (x = 407.24 um in R0). The ADC and DAC pins stay on the
edge that meets the keep-out, so the converters of a port lie along the same edge as its PLL.
The static drop figures hold only if your feed straps cross the block where the analysis put
them (see *Supply*), so mirror that position with the block.

Pins
----

The table below is generated from the top's LEF. Buses carry pair A in their lowest bits, and
the pair buses are listed one pair at a time. Positions are in the block's own frame, R0. You
can regenerate the table after the top is built again:

.. code-block:: sh

   make pin-table

This writes the abstract of the top as it is built at that moment, and the table from it, so
run it again whenever the top is laid out anew, as after a change of its pin placement. The
table can then describe a newer layout than the one that the hand-off's manifest names: check
that the two come from the same commit.

.. include:: pin_table.inc

Supply
------

``VDD`` and ``VSS`` are the top's M7 straps, 0.544 um wide, with the straps of each net 4 um
apart across the die. The block has no power ring, and your grid feeds the straps from M8. The static
drop analysis at sign-off fed the top's grid at the points where feed straps running east to
west every 25 um, from y = 12.5 um in the block's frame, cross each M7 strap (895 points on
``VDD`` and 904 on ``VSS``). Put your M8 feed straps at that pitch or closer, and connect them
to every M7 strap that they cross.

The requirements allow 3% of static drop from your feed points to any cell. The block uses
1.59% of it at the worst point:

.. list-table::
   :header-rows: 1

   * - Part
     - Static drop (worse net)
     - Run
   * - Top grid, from the feed points to the partitions' pins and the top's cells
     - 0.98%
     - R29
   * - Pair slice grid, from its M5 pins to its cells
     - 0.61%
     - R29
   * - Block in all
     - 1.59%
     - R29

That leaves 1.41% for your grid above the feed points. The analysis takes the feed points as
ideal supplies, and the memories at the power that the requirements assume (1.5 mW for each
64x64 memory, 0.8 mW for each 256x32 memory), which is an estimate (see *Estimates*).

Clock
-----

``core_clk`` (1.067 GHz, 0.937 ns) comes from the port's PLL through the pin beside the
keep-out, and ``ring_clk`` (100 MHz) enters on the ring's edge. The two are asynchronous, and
every crossing between them is inside the top. The release run R29 measured these mean arrivals at
the top's port registers, counted from the clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``core_clk``
     - 0.437
     - 0.329
     - 0.268
   * - ``ring_clk``
     - 0.168
     - 0.129
     - 0.107

The skew among the top's own registers is 27.6 ps, the port registers lie within 8.9 ps of the
core clock's mean arrival, and the worst clock slew is 35.2 ps (R29). The port delays below count
from that mean arrival, so a register of yours that exchanges data with the block should be
clocked with about the same insertion delay. The Liberty views carry the latency in their arcs.

Port timing
-----------

The block's ports are registered at the top. Its constraints give every port the share of the
core cycle that your side of the path may use:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``func``
     - ``adc_valid``, ``adc_data``
     - ``core_clk``
     - 0 to 420
     -
   * - ``func``
     - ``sym_valid``, ``sym_data``
     - ``core_clk``
     - 0 to 515
     -
   * - ``func``
     - ``dac_valid``, ``dac_data``
     - ``core_clk``
     -
     - 0 to 470
   * - ``func``
     - ``rx_valid``, ``rx_data``
     - ``core_clk``
     -
     - 0 to 375
   * - ``func``
     - ``ring_*``
     - ``ring_clk``
     - 0 to 4,000
     - 0 to 4,000
   * - ``func``
     - ``scan_en``, ``test_mode``, ``scan_in``, ``core_rst_n``
     - ``core_clk``
     - 0 to 515
     -
   * - ``func``
     - ``scan_out``
     - ``core_clk``
     -
     - 0 to 470
   * - ``shift``
     - every port
     - both at 10 ns
     - 0 to 4,000
     - 0 to 4,000

``scan_in[11]``, ``scan_out[11]`` and ``ring_rst_n`` are timed on ``ring_clk``. Every input is
taken as driven by ``BUFx2_ASAP7_75t_R``, and every output drives 4 fF. The setup uncertainty
is 28 ps, the hold uncertainty 8 ps, and a 5% on-chip variation applies to cells and wires. At
sign-off (release run R29) the top met setup by 15.6 ps at SS and hold by 11.5 ps at FF. How the
partitions' own budgets of 550 ps were derived from the top's pipeline is in *Partition port
budgets*.

Timing views and modes
----------------------

The top has a Liberty view for each mode as well as each corner, because a view holds the
mode's case analysis and its exceptions that start at a port, but not those that name
``-through`` or ``-to``. Time each mode of your chip with the views of the same mode:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Chip mode
     - Views
     - Ports that differ
   * - Functional, ``scan_en`` and ``test_mode`` at 0
     - ``echo_canceller_func_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``scan_in`` has a hold check and no setup check. ``scan_out`` keeps its clock-to-output
       arc, which serves your hold check, so release the setup check of the paths that it
       starts in your functional constraints.
   * - Scan shift, ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns
     - ``echo_canceller_shift_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``scan_in`` has setup and hold checks, and ``scan_out`` its clock-to-output arc, both
       to be timed in full.

In both views ``scan_en`` and ``test_mode`` have no timing arc, since each mode holds them
constant. ``core_rst_n`` and ``ring_rst_n`` have setup checks and no hold check, as the
constraints release their hold.

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock, and the core reset is also synchronized into
the ring domain, so both clocks must run while a reset is released. Bring a port up in this
order, which the project's testbench uses:

1. Hold both resets low with both clocks running.
2. Release ``ring_rst_n``. The ring node answers once the ring reset has ended (*Interface*,
   *Resets*), and ``STATUS`` [0] reads 1 while the core is in reset.
3. Write the settings over the ring. They are held in the ring domain while the core is in
   reset.
4. Release ``core_rst_n`` (the testbench does so 100 ring cycles after the ring reset). The
   whole set of settings is sent to the core and applies at once.

A slice leaves reset four core edges after the first edge that samples ``core_rst_n`` high,
clears its coefficient words in the next four edges, and then takes symbols. ``dac_valid``
rises once every slice has taken 42 symbols. Either reset can later be applied alone, with the
outcomes that *Interface* (*Resets*) gives.

Ring
----

The four copies and your ring controller form one ring on ``ring_clk``. Join each copy's
``ring_out_valid`` and ``ring_out_data`` to the next copy's ``ring_in_valid`` and
``ring_in_data``, and close the ring at the controller. Every node registers the word that it
receives and passes it on one ring cycle later. A request carries a 2-bit ``hops`` count
(bits 29:28), and the node that is n places after the controller takes a request with ``hops``
= n and forwards the others with ``hops`` lowered by one. The port number of a copy is
therefore its place on the ring:

.. list-table::
   :header-rows: 1

   * - Place after the controller
     - ``hops`` of its requests
   * - first
     - 0
   * - second
     - 1
   * - third
     - 2
   * - fourth
     - 3

No strap or pin sets the address, so the four copies are identical. Responses pass every later
node unchanged. Time the ring paths between neighbouring copies with the Liberty views: the
budgets above take 4 ns of the 10 ns ring cycle on each side of a block.

Scan and test
-------------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``scan_en`` holds every clock gate open. In scan capture, with ``scan_en`` at 0, each gate
follows its functional enable, so a capture edge loads exactly the registers that a functional
edge would load. No logic reads ``test_mode`` in this release. It is kept as a port of the block
and of both partitions, so you can drive it from your test controller as before. In functional
operation tie or drive both to 0. The
block has twelve chains, each of one clock and none ending on a synchronizer stage. The scan
flops have only an inverted output, so some chains invert:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Clock
     - Flops
     - Polarity
   * - 0, 2, 4, 6
     - slices A to D, chain 0
     - ``core_clk``
     - 1,957
     - inverted
   * - 1, 3, 5, 7
     - slices A to D, chain 1
     - ``core_clk``
     - 1,958 (1,964 in the late-change revision)
     - true
   * - 8
     - far-echo partition, chain 0
     - ``core_clk``
     - 1,464
     - true
   * - 9
     - far-echo partition, chain 1
     - ``core_clk``
     - 1,465
     - inverted
   * - 10
     - top, core domain
     - ``core_clk``
     - 1,903
     - inverted
   * - 11
     - top, ring domain
     - ``ring_clk``
     - 516
     - true

The lengths and polarities were checked by shifting through every chain of the final netlists
of both revisions (release run R29).

Revisions
---------

There are two revisions of the block, with the same outline, pins, registers and abstract:

.. list-table::
   :header-rows: 1

   * - Revision
     - Hand-off folder
     - Pair slice
     - Sign-off
   * - Base
     - ``build/handoff/base``
     - adapts on every sample
     - every level, R29
   * - Late change
     - ``build/handoff/eco``
     - drops its coefficient and gain updates on a full-scale ADC sample (-512 or +511)
     - slice and top, R29; far echo as in the base

The late change is made on the routed base slice, with 50 cells added and none moved, and the
far-echo partition is the base's. Its top is the base top with the revised slice in its four
places. ``make handoff`` leaves that top out, and says so, until it is laid out in
``build/echo_canceller_eco``. From then on it takes the top's views, and the revision passes
once a sign-off run of that top has judged the same layout.
Both revisions use the same cell names, so you take every file of the block from one
revision's folder, and one chip cannot mix the two. What the change does and how it is built
is in *Late change: no adaptation on full-scale ADC samples*.

Change provisions
-----------------

Every level carries spare cells, so that a change of function after the base layers are
released needs new metal masks only. The spares stand in groups on a regular grid: 24 groups
in each slice and 20 in the far-echo partition at a pitch of 26 um, and 10 groups at a pitch
of 52 um in the top, between the slices and the keep-out. Each group holds two inverters, two
buffers, two NAND2, two NOR2, one each of AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2
and AO22, and two scan flops. The cells are named ``spare_G_CELL_N`` after their group G, and
each group's inputs hang on its own tie cell, ``spare_G_tie``, through the net
``spare_G_tie_lo``.

A change in metal uses them as follows:

1. Pick the nearest group that holds the functions needed. No point of a slice's rows lies
   more than 36 um from a group, and none of the far-echo partition's more than 41 um.
2. Take the spare's inputs off the tie net and connect them to the signals, and connect its
   output to the loads. An unused input stays on the tie.
3. A spare flop has its clock pin on the tie. Connect it to the nearest leaf net of the clock
   tree, and its scan input and enable to the chain where it joins, so that scan still reaches
   it.
4. Route the changed nets alone, keeping every other wire, and sign off the level again.

All spares are locked in place, and the gates and ties carry the don't-touch flag, so no repair,
resizing or power recovery in the flow moves, sizes or removes them. The flops, which the tree
builder would stop on with that flag, have no timing path while their clock pin is tied. Their
power is leakage alone.

Estimates
---------

These figures rest on models or samples, not on the full layout:

- The memories (``fakeregfile_64x64`` and ``fakeram7_256x32``) have one typical Liberty view,
  used at every corner with a 10% cell-delay derate. Timing through the memories, the
  memories' power and the static drop that follows from it are estimates.
- DRC ran on a sample of windows in R29: 36 of 160 in the slice, 36 of 136 in the far-echo
  partition and 223 of 1,113 at the top; windows that no draw took are unchecked. Release 1.0's
  layouts had further draws (R23); 1.1's have not.
- The static drop assumes ideal supplies at the feed points in *Supply*.
- The flat timing of the whole hierarchy (+6.4 ps setup, +9.6 ps hold, release run R29) used each
  level's one set of parasitics at both corners.

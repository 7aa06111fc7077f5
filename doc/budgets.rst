Partition port budgets
======================

Every port of ``pair_slice`` and ``far_echo`` has its own register inside the partition, and
every partition port is driven by, or drives, a register of the top. A path between the levels
is therefore one core cycle from a register at one end to a register at the other, with the
route across the die in between. The partitions are constrained with the share of that cycle
that the top takes, so that you can close each partition alone and the top still fits around it.

Derivation
----------

The top is about 405 x 162 um. The longest route between the levels runs from the top's logic
beside the keep-out to the far corner of a slice in the north row, about 300 um along the die
and 100 um across it, so 400 um is taken. The delays below were read from the slow-corner
Liberty of the RVT cells with the platform's wire figures for the signal layers (32 ohm and
0.17 fF a micron).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Delay at SS (ps)
   * - Top register, clock to output, into a local buffer (``DFFHQNx1``)
     - 75
   * - One 100 um stage: ``BUFx4`` driving 17 fF, and the wire's own RC
     - 85 + 20
   * - Four such stages for 400 um
     - 420
   * - Total, with the 5% late derate
     - 520

The top's share is rounded up to 550 ps, in both directions. What is left of the 937 ps cycle
after the 28 ps setup uncertainty is 359 ps. It holds the partition's own part of the path:
a port buffer and the setup of the input register, or the clock to output of the output
register and its port buffer, together about 140 ps. The remainder covers the difference in
clock latency between the top's registers and the partition's, until the partitions' timing
views give it exactly.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``func``
     - every port but ``core_clk``
     - 0 to 550
     - 0 to 550
   * - ``shift``
     - every port but ``core_clk``
     - 0 to 4,000
     - 0 to 4,000

Delays count from the mean clock arrival at the partition's registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output has a 4 fF load, as at the top's own ports. The minimum
delays are 0, so that the partition repairs its own hold against a top register that is clocked
at the mean arrival. In ``shift`` both levels run at 10 ns and the scan ports carry the budget of
the top's scan ports.

The timing views of a partition are written from the same constraints without the driving
cells, because the view would otherwise count the driver of the clock port into every arc.

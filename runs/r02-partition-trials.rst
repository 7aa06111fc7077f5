R02 and R03: first partition layouts
====================================

Both partitions were taken from their netlists to a routed, filled GDS with the project's flow,
at ``FINE_TAPS`` = 30, to test the flow and size the outlines.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pair_slice`` (R03)
     - ``far_echo`` (R02)
   * - Netlist cells
     - 52,110
     - 35,693
   * - Die
     - 139.8 x 122.3 um
     - 167.3 x 80.2 um
   * - Utilization at placement (plan's / with macros)
     - 48.2% / 55.5%
     - 48.5% / 61.6%
   * - Utilization final
     - 50.9% / 57.8%
     - 53.1% / 65.1%
   * - Setup WNS at placement / final
     - -74 / -8.0 ps
     - +22 / +24.5 ps
   * - Hold final (fast corner)
     - +12.6 ps
     - +16.1 ps
   * - Global-route overflow
     - none
     - none
   * - Router violations
     - 0
     - 0
   * - Runtime floorplan to finish
     - 6 min
     - 3 min
   * - Peak memory
     - 1.75 GB
     - 1.35 GB

Macro channel
-------------

The plan gave the shared pin channel between each mirrored macro pair about 7 um. Global routing
then failed: 658 nets had to leave one channel through room for 492 tracks. The channel was widened
to 10.8 um and soft placement blockages 8 um high were put over the channel mouths, because without
them over 600 router violations were still left after 12 minutes of detailed routing. With both,
routing finished with none.

Slice setup
-----------

The slice missed by 8 ps after extraction. The worst path ran from the shared fine step terms
(each drives fifteen 16-to-1 selects) through a chain of repair buffers. The pipelining of commit
ba694c4 takes 40 ps more off the update paths at synthesis; the next layout measures it.

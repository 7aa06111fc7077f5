R35: handshake mends in the top
===============================

Three faults of the top's two clock-domain handshakes were mended in the RTL (220c256). A
command that the core had run and acknowledged while ``core_rst_n`` was falling was counted as
taken before the ring side saw the reset, and the reset then cleared what it had done. A ring
reset returned the settings request to 0 while the core side kept its last toggle, so the core
took the last set again with its command and gain loads. A short core reset restarted the
status request while the ring side still acted on the earlier toggle, and the ring side could
capture the held snapshot while the core reloaded it.

The ring side now queues a command again when it sees a core reset within three ring cycles of
taking it. A ring reset holds the defaults in the settings handshake at the edge at which it
returns the request to 0. The status request is restarted only by the ring reset, through a new
reset synchronizer in the core domain, and a core reset keeps it. The bench runs
``reset_command`` and ``reset_settings`` and the own check ``make handshake-check`` fail on the
earlier RTL and pass on the mended one:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (d84bd92)
     - After (3ade5a8)
   * - ``reset_command``
     - 18 of 66 commands wrong
     - all 66 as ``STATUS`` showed
   * - ``reset_settings``
     - 3 of 6 ring resets ran an earlier set
     - none
   * - Status captures after ``core_rst_n`` pulses, closest to a change of the held bus
     - 153 ps, 12 under 937 ps
     - 20.0 ns
   * - First set after a ring reset's end
     - not measured
     - 32.8 ns at most (bound 40 ns)

Layout
------

The partitions' layouts are byte for byte those of release 1.2 (the same ``final.def``), since
their RTL did not change. The top was synthesized and laid out again (11,275 cells against
11,228) with the same floorplan, spares and flow. From the recording runs of both tops:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   figures: ... setup_slack_ns=0.001996 hold_slack_ns=0.010158 ... logic_power_mw=3.3382

The top's setup margin fell from +30.2 to +2.0 ps. Its worst path now runs from
``u_settings_transfer.core_settings[165]`` (a bit of ``COEF_DATA``) to ``cfg_coef_data[6]`` of
slice A, through an inverter and eleven repair buffers from the middle channel to the slice's
far edge (see :doc:`r36-release-1-3`). The flat timing check passed (hold +9.1 ps in both modes).

What did not run
----------------

No full sign-off of either top ran on these layouts, so DRC, LVS, antenna, IR drop, mutants,
gate-level simulation, equivalence, crossings and the other checks are unjudged there. The
late-change top's power was not measured, because that run had no sign-off of the late-change
slice to read, and its row in the record file keeps 1.2's power figures. No release run and no
``make handoff`` ran.

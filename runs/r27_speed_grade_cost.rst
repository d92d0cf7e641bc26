r27 cost of the 1.1 GHz speed grade on release 1.2's layouts
============================================================

Release 1.2's layouts, rebuilt from commit 55d88cc (``make THREADS=8 all eco
metal-eco``), were timed in the new mode ``func1100`` before any change to
the design or flow. The constraints and sign-off configurations were those
of commit c7db575, which add the mode and leave ``func`` as it was. The
sign-off timing of the five configurations ran, and ``make grade-cost`` ran
flat timing of the base, the kit-update ECO'd and the metal-ECO'd layouts in
both functional modes and sorted the failing endpoints by unit.

In ``func`` every figure equalled run r26's, so the rewritten constraints
time release 1.2 as before.

Failing setup endpoints in func1100
-----------------------------------

.. list-table::
   :header-rows: 1

   * - timing
     - worst (ps)
     - endpoints
     - by unit, worst (ps) and count
   * - ``lanebank`` sign-off
     - -30.8
     - 12
     - ``u_lane_strip`` -30.8 (8), ``u_bank_ctrl`` -22.0 (3),
       ``u_lane_out`` -17.9 (1)
   * - ``lanebank-eco`` sign-off
     - -51.8
     - 40
     - ``u_lane_strip`` -51.8, ``u_lane_out`` -50.0, ``u_lane_realign``
       -38.5, ``u_bank_ctrl`` -37.1, ``u_lane_crc`` -14.6
   * - ``deseg`` sign-off
     - -39.4
     - none failing
     - the partition view's least period, at the partitions' clock pins;
       the top's own worst setup +7.9
   * - flat, base
     - -39.2
     - 161
     - partition ``u_lane_strip`` -39.2 (88), ``u_bank_ctrl`` -38.7 (32),
       ``u_lane_out`` -22.4 (24), decoder inputs -4.6 (17)
   * - flat, kit-update ECO
     - -61.3
     - 776
     - the same units, ``u_xbar`` -37.2 (55), decoder inputs -15.7 (80),
       ``u_axil`` -3.7
   * - flat, metal-only ECO
     - -61.3
     - 777
     - as the kit-update ECO

Hold does not depend on the period and no hold figure moved. No port path
failed in the top's own sign-off.

The register slack at 1.0 GHz on release 1.2's base gives the room that each
unit had before the 91 ps that the period takes:

.. list-table:: Worst register-to-register setup slack in func at SS (ps)
   :header-rows: 1

   * - level
     - units
   * - ``lanebank``
     - ``u_lane_strip`` 60.2, ``u_bank_ctrl`` 69.0, ``u_lane_out`` 73.1,
       ``u_lane_realign`` 102.7, ``u_lane_rx`` 122.6, ``u_lane_crc`` 125.8,
       ``u_lane_params`` 171.0
   * - ``deseg``
     - ``u_axil`` 98.9, ``u_xbar`` 110.2, ``u_tb_tracker`` 134.7,
       ``u_crc_combine`` 142.3, ``u_readout`` 158.1

Top against flat timing
-----------------------

On lane 7's decoder inputs the top's own sign-off read +41.7 ps where flat
timing read +27.4 ps. ``make grade-cost`` also times the top alone on the
partition's views through the same lane reports, and the model's setup arc agreed with flat timing within 0.1 ps. The
difference is the reference clock. The budgets count from the mean clock
arrival at the registers, and flat timing takes that mean over the
partitions' registers too, which are clocked later, so its reference is 13.5
ps later. A further 1.6 ps comes from the load of the view on the clock
delay buffer ahead of each partition.

Not run
-------

DRC, LVS, power and the function groups were not run, since the layouts
were release 1.2's. The spare-use report of the metal-only ECO was not made
at 909 ps here; the new base's is in runs r28 and r29.

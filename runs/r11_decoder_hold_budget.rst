r11 decoder hold budget moved to the top
=========================================

Cause
-----

In r10 the eastern lanes' decoder inputs missed setup at the top by 31 ps
after detailed routing, with the wire across the spine at the plan's 157 ps.
Inside the partition (r08) each decoder input passed two or three RVT hold
buffers on its way to ``u_lane_rx``::

    dec_data[35] (in)          2.48   988.46
    hold2146/Y (BUFx2_ASAP7_75t_R)  31.58
    hold2455/Y (BUFx2_ASAP7_75t_R)  29.25
    hold2147/Y (BUFx4_ASAP7_75t_R)  42.47  1092.27   slack 3.57 (SS setup)

The input registers are clocked up to about 40 ps after the partition's mean
arrival at FF, and the partition's constraints gave its decoder inputs a
minimum input delay of 0 at that mean, so hold repair padded every input.
At the top, only the western lanes have short decoder wires; the long wires
of lanes 2, 3, 6 and 7 give more than that delay on their own.

Fix
---

The partition's minimum input delay on ``dec_valid``, ``dec_data``,
``dec_tb``, ``dec_index`` and ``dec_last`` is 50 ps in both modes, and the
top's hold repair pads the short western wires (plan, section Partition port
budgets). The first sign-off run of the re-closed partition failed hold in
shift mode at -18.2 ps on 152 decoder inputs, because only the functional
constraints had the new minimum; the shift constraints got it too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (r08, r10)
     - after
   * - partition setup WNS at SS, flow
     - +0.1
     - +41.6
   * - partition hold WNS at FF, flow
     - +3.1
     - +9.5
   * - partition view, setup at a decoder pin (SS, small slews)
     - about -7
     - about -75
   * - top, tree stage setup WNS
     - -77.4
     - -20.5
   * - top, routed setup WNS / TNS
     - -31.1 / -2,159
     - +15.6 / 0
   * - top, routed hold WNS at FF
     - -8.4
     - +14.4

The top's routed hold of +14.4 ps needed a second change. After the repair on
the detailed routes, the flow timed its in-memory extraction (+10.1 ps at
FF), while the written and read SPEF gave -14.5 ps at ``s_axi_araddr[2]``.
The repair rounds in ``flow/deseg/route.tcl`` are now timed on the written
SPEF, and the second round ended at +14.4 ps.

The GDS merge drew the partitions as empty cells in this run's first GDS,
since the KLayout reader looked for the partition's LEF from the DEF's
folder, with a warning only. ``flow/common/gds.py`` now passes full paths and
stops when a placed master is in no LEF file; run on the top's DEF without
the partition's LEF it stopped with "no LEF abstract for lanebank".

The partition's whole sign-off on the re-closed layout (``build/signoff/
lanebank``, figures recorded in ``runs/signoff.csv``) ended with SIGNOFF
PASS, 27 checks passed:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +45.9
     - +33.1
   * - func TT
     - +93.6
     - +19.0
   * - func FF
     - +108.1
     - +9.2
   * - shift SS, TT, FF
     - +4,586.1 or more
     - +33.1, +19.0, +9.2

DRC had no marker outside the 10 rules that stock blocks break (24,934
there), LVS passed on all 15,686 nets, the static drop was 0.155% on VDD and
0.158% on VSS, power 27.32 mW on the workload at TT, port-register skew
9.6 ps and clock slew 34.7 ps.

Own checks on the routed levels (``make checks``): scan shift PASS at both
levels (18 chains, 50,612 flip-flops at the top), four-state reset PASS, flat
timing PASS (SS setup +12.7 ps, SS hold +33.7 ps, FF hold +9.5 ps), targets
8 of 11 (the top's port-register skew 35.4 ps against 30 ps, and no top IR
figure yet).

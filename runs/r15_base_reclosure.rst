r15 base re-closure on the changed RTL
======================================

Both levels were taken from synthesis to GDS on the RTL of run r14, with the
top's new hold repair, and timed against the base margin targets of run r13:
at SS, setup of at least 25.0 ps in the partition, 32.8 ps at the top and
34.4 ps flat, and at FF, hold of at least 5.3 ps, 6.6 ps and 6.4 ps. Four
layout runs decided the changes below, judged on the flow's own timing and on
flat timing (``make flat-timing``), and the last one was taken through the
sign-off command's logic, timing, layout and deck groups at both levels
(``build/signoff-r15/``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition setup SS
     - top setup SS, hold FF
     - flat setup SS, hold FF
   * - 1
     - changed RTL, top repaired to 45 ps on the global routes and to 35 ps
       after detailed routing
     - +50.9
     - +36.3, +15.9
     - +32.2, +8.8
   * - 2
     - top's extracted rounds go on below 40 ps
     - (unchanged)
     - +36.3, +15.9
     - (unchanged)
   * - 3
     - partition ``dec_ready`` output delay 855 ps, partition repaired to
       25 ps
     - +20.1
     - +57.2, +16.2
     - +52.9, +8.9
   * - 4
     - ``dec_ready`` output delay 845 ps
     - +28.8
     - +51.1, +15.8
     - +39.5, +9.2

Run 1 removed the ``rst_n`` path: the port register's paths now start at
``u_reset_ctrl.sampled_n`` with 162 ps to spare. The top's own timing stopped
at +36.3 ps on the decoder streams of lane 3, and the extracted rounds could
not move it (run 2, third round +36.3 ps again). Flat timing missed its
target on the same lane's ready::

    32.2 u_lanebank3/u_lane_rx.dec_ready$_SDFF_PP0_ (output)

The path leaves the partition's register at 379.0 ps, 45.4 ps after the top's
port registers (333.6 ps at SS), spends 111.6 ps inside the partition
(clock-to-output of an SDFHx1 LVT cell, an inverter and an output buffer)
and 145.5 ps on the top's repeated wire. The partition timed it at its 810 ps
output budget, where it had about 48 ps to spare, so its repair left it slow,
while the top's clock tree, which places the partitions' registers after its
own to split the partition's tree spread, took 45 ps of the cycle from it.
The partition's ``dec_ready`` budget now carries that offset, and its repair
on the global routes aims at its kit-update target of 25 ps. With all 45 ps
(run 3) the partition reached only +20.1 ps in its own timing, below its
target; with 35 ps (run 4) it reached +28.8 ps, and flat timing +39.5 ps.

Sign-off groups, run 4
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - groups run
     - logic, timing, layout, decks
     - logic, timing, layout
   * - checks passed
     - 21 of 21
     - 19 of 19
   * - setup slack, worst over modes and corners
     - +41.7 ps (SS, func)
     - +49.1 ps (SS, func)
   * - hold slack, worst over modes and corners
     - +8.9 ps (FF)
     - +6.1 ps (FF, ``s_axi_rdata[15]`` output)
   * - cells after synthesis
     - 12,277
     - 36,664
   * - cell area
     - 2,799.2 µm²
     - 9,718.1 µm²
   * - DRC, LVS
     - 0 judged markers, pass
     - LVS pass; DRC 0 judged markers in the clean run below
   * - static IR drop
     - 0.16%
     - not judged, see below

Both levels' function groups (bench, coverage, mutants) passed in
``make ci-signoff`` on the same RTL: coverage 97.5% of lines and 95.9% of
branches at the top, 97.4% and 95.7% in the partition; mutants 29 of 30 and
20 of 20 at both levels. The partition's survivor is mutant 12, the clock gate
of the lane realigner's offset registers held open by its test enable. Adding
the run ``contention`` to the partition's bench list did not catch it.

The top's own checks (``make checks``) gave scan shift PASS through all 18
chains (50,877 flip-flops), the four-state reset PASS, flat timing PASS
(+39.5 ps setup and +37.4 ps hold at SS, +9.2 ps hold at FF), and the targets
10 of 11::

    port_register_skew_deseg            31.1 ps  limit 30 ps          FAIL

Flat at SS the partitions' 1,224 decoder-port registers are clocked 358.6 to
389.8 ps and set the mean arrival (375.5 ps), and the top's own port
registers in the tracker and read-out are clocked up to 406.6 ps. The top's
FF hold of +6.1 ps on the AXI read-data outputs is 0.5 ps short of its 6.6 ps
margin; the flow's own timing read +15.8 ps at FF, so its repair rounds did
not see it.

Clean make signoff
------------------

``make signoff`` ran from a clean clone of commit 279df25 with 8 threads. It
rebuilt both levels to GDS and gave the same figures as the runs above::

    SIGNOFF PASS lanebank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL deseg (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's record check compared the run with run r12's figures in
``runs/signoff.csv``: setup +49.1 against +4.6 ps, 36,664 against 35,301
synthesized cells and 9,718.1 against 9,344.2 µm² of cells. Every other check
passed, among them DRC (0 judged markers, 345,802 in the rules that stock
blocks break), LVS, gate-level simulation, the partitions' levels check, IR
drop 0.99% from the bump feed points and power 231.0 mW on the workload. The
figures must be recorded from a whole run of the top before it can give
SIGNOFF PASS. The own checks then gave scan shift PASS through all 18 chains
(50,877 flip-flops), the four-state reset PASS, flat timing PASS (+39.5 ps,
+37.4 ps, +9.2 ps) and the targets 10 of 11 (port-register skew at the top,
31.1 ps), and every self-test failed its bad input as it should. The whole run
took 1 h 41 min and ended with a failure status for those two misses.

Not checked here
----------------

The top's partial runs were made with an output folder that had no partition
report beside it, so their power (12.4 mW) and IR drop (0.35%) leave out the
partitions' own power, and are not results; r12 gave 230.9 mW and 0.99%.
The figures are on the
base kit's extraction rules; the ECO's runs on this base gave, in the flow's
timing on the updated rules, +25.3 ps setup and +9.4 ps hold in the partition
and +14.9 ps and +15.9 ps at the top, with no banned instance left and 0.00%
and 0.01% other changes (``make eco``, ``make eco-check``).

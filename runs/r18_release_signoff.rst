r18 release sign-off from a clean checkout
==========================================

``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit 8006bcf, with ``build/`` an empty folder. It rebuilt
both levels from the RTL to GDS and their views, took both through the
kit-update ECO, ran the sign-off command with its release bars on
``lanebank``, ``deseg``, ``lanebank-eco`` and ``deseg-eco``, and then the own
checks on the base and on the ECO'd layouts, the ECO count, the mutant proofs
and every self-test. It ended with exit 0 after 7,483 s (2 h 5 min).

Every layout, view and figure came out as in runs r15, r16 and r17, and the
sign-off command's record check found each figure equal to its row in
``runs/signoff.csv``.

Sign-off summary lines::

   SIGNOFF PASS lanebank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lanebank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` holds ``"verdict": "PASS"`` and ``"release": true``, and
none lists a check that was not run.

Timing
------

Worst slack in ps over the setup and output-setup checks, and over the hold
and output-hold checks, per corner, from the slack check of each report.

.. list-table::
   :header-rows: 1

   * - configuration, mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - lanebank, func
     - +41.7 / +36.9
     - +63.5 / +20.8
     - +75.6 / +8.9
   * - lanebank, shift
     - +4,636.3 / +36.9
     - +4,733.3 / +20.8
     - +4,783.3 / +8.9
   * - deseg, func
     - +49.0 / +44.2
     - +114.7 / +28.3
     - +143.7 / +13.0
   * - deseg, shift
     - +5,470.3 / +44.2
     - +5,606.1 / +28.3
     - +5,683.1 / +13.0
   * - lanebank-eco, func
     - +38.5 / +37.9
     - +61.4 / +21.0
     - +73.4 / +9.0
   * - lanebank-eco, shift
     - +4,633.2 / +37.9
     - +4,731.2 / +21.0
     - +4,781.6 / +9.0
   * - deseg-eco, func
     - +24.2 / +47.8
     - +109.7 / +29.9
     - +140.1 / +14.5
   * - deseg-eco, shift
     - +5,462.0 / +47.8
     - +5,601.0 / +29.9
     - +5,679.6 / +14.5

Worst paths, functional mode:

.. list-table::
   :header-rows: 1

   * - configuration
     - SS setup
     - FF hold
   * - lanebank, lanebank-eco
     - ``u_lane_rx.dec_ready`` register to ``dec_ready``
     - ``u_lane_strip.block_product_carry[0]`` to the scan input of
       ``u_lane_realign.exponent[5]``
   * - deseg
     - ``dec_data[147]`` to ``u_lanebank2/dec_data[19]``
     - ``s_axi_rdata[6]`` register to its port
   * - deseg-eco
     - ``dec_data[449]`` to ``u_lanebank7/dec_data[1]``
     - ``s_axi_bresp[0]`` register to its port

The ECO'd top's worst path is the decoder wire of lane 7, which the ECO's
slew buffers slowed (run r17).

Other sign-off figures
----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - DRC, judged markers
     - LVS
     - IR drop, worst rail
     - power, TT workload
     - ECO changes
   * - lanebank
     - 0 (24,287 in rules that stock blocks break)
     - pass
     - 0.16%
     - 27.33 mW
     - n/a
   * - deseg
     - 0 (345,545)
     - pass
     - 0.99%
     - 231.12 mW
     - n/a
   * - lanebank-eco
     - 0 (24,287)
     - pass
     - 0.16%
     - 27.36 mW
     - 0.25%
   * - deseg-eco
     - 0 (345,541)
     - pass
     - 0.99%
     - 231.56 mW
     - 0.33%

The DRC deck ran on a sample of windows, 36 of the partition's 112 and 274 of
the top's 1,368, as the sign-off command draws them. Its equivalence check of
the partition rests 43 of 14,093 compare points (CRC16 state) on 20,000
random cycles rather than a proof. Mutants: 29 of 30 caught and 20 of 20 in
control logic at each level. Survivor 25 at the top is proved to change no
port of the top. Survivor 12 in the partition is proved to change the lane's
words only while they are not valid, and that the top ignores them then was
read in the RTL, not proved (the test plan, section Mutants).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base layouts
     - ECO'd layouts
   * - scan shift
     - PASS, 18 chains, 50,877 flip-flops
     - PASS, 18 chains, 50,877 flip-flops
   * - four-state reset
     - PASS, 811 cycles
     - PASS, 811 cycles
   * - flat timing, SS setup, SS hold, FF hold
     - +53.6, +37.4, +9.2 ps
     - +21.6, +41.3, +9.4 ps
   * - targets
     - 11 of 11
     - 11 of 11
   * - SLVT share (lanebank, deseg)
     - 6.3%, 5.9%
     - 6.2%, 5.9%
   * - port-register skew at SS (lanebank, deseg)
     - 15.7, 20.5 ps
     - 15.7, 21.0 ps
   * - IR drop of both levels added
     - 1.15%
     - 1.15%

``make eco-check``: no banned instance left at either level (23 swapped in
the partition with 4 added cells, 59 at the top with 22), and other changes
0 of 15,211 instances (0.00%) in the partition and 18 of 59,557 (0.03%) at
the top. ``make mutant-proofs``: both proofs passed (depth 16 in 3 s, depth 12
in 124 s). Every self-test failed on its bad input as it should: scan (a cut
and a swapped link), four-state reset, flat timing (no parasitics, period
halved), targets (eight bad inputs), ECO count (four), kit derivation (four)
and both mutant proofs.

Make printed two warnings while it made the ECO'd views: the base rule and the
ECO's rule for each level's ECO'd LEF both match, and the ECO's is used.

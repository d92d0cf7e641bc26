r23 release 1.1 sign-off from a clean checkout
==============================================

``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit b437c43, with ``build/`` an empty folder. It rebuilt
both levels from the RTL to GDS and their views, took both through the
kit-update ECO, ran the sign-off command with its release bars on
``lanebank``, ``deseg``, ``lanebank-eco`` and ``deseg-eco``, and then the own
checks on the base and on the ECO'd layouts, the bank's clock-gate bench, the
power breakdown, the ECO count, the mutant proofs and every self-test. It
ended with exit 0 after 8,301 s (2 h 18 min).

Every layout and figure of the base configurations came out as in runs r20
to r22, and the record check found each figure, the hand-entered power of
``deseg-eco`` included, within its tolerance of ``runs/signoff.csv``. Make
printed no warning about two rules for one target.

Sign-off summary lines::

   SIGNOFF PASS lanebank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lanebank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` holds ``"verdict": "PASS"`` and ``"release": true``.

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
     - +42.3 / +25.4
     - +63.8 / +19.6
     - +76.6 / +9.4
   * - lanebank, shift
     - +4,613.3 / +25.4
     - +4,725.7 / +19.6
     - +4,787.4 / +9.4
   * - deseg, func
     - +59.1 / +38.4
     - +121.9 / +26.7
     - +147.5 / +12.5
   * - deseg, shift
     - +5,494.5 / +38.4
     - +5,621.1 / +26.7
     - +5,691.0 / +12.5
   * - lanebank-eco, func
     - +37.1 / +26.3
     - +61.2 / +22.0
     - +73.3 / +9.4
   * - lanebank-eco, shift
     - +4,611.8 / +26.3
     - +4,724.2 / +22.0
     - +4,786.9 / +9.4
   * - deseg-eco, func
     - +24.2 / +41.9
     - +106.1 / +27.6
     - +144.8 / +13.8
   * - deseg-eco, shift
     - +5,486.3 / +41.9
     - +5,616.0 / +27.6
     - +5,687.7 / +13.8

Worst paths, functional mode:

.. list-table::
   :header-rows: 1

   * - configuration
     - SS setup
     - FF hold
   * - lanebank
     - ``u_lane_rx.dec_ready`` register to ``dec_ready``
     - ``u_bank_ctrl.u_merge.g_entry[12].data[22]`` to the scan input of
       ``u_bank_ctrl.rmw_data[58]``
   * - deseg
     - ``dec_data[150]`` to ``u_lanebank2/dec_data[22]``
     - ``s_axi_wdata[3]`` to ``u_axil_regs.u_slave.request_data[3]``
   * - lanebank-eco
     - ``u_lane_rx.dec_ready`` register to ``dec_ready``
     - ``u_bank_ctrl.u_merge.g_entry[18].data[46]`` to the scan input of
       ``u_bank_ctrl.u_merge.g_entry[8].data[46]``
   * - deseg-eco
     - ``dec_data[224]`` to ``u_lanebank3/dec_data[32]``
     - ``u_xbar.g_lane[4].u_fifo`` entry 4 to the scan input of entry 5

The ECO'd top's worst path is again a decoder wire, of lane 3, which the
ECO's slew buffers slowed.

Power and other figures
-----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - DRC, judged markers
     - LVS
     - IR drop, worst rail
     - power, TT workload (estimate)
     - ECO changes
   * - lanebank
     - 0 (25,858 in rules that stock blocks break)
     - pass
     - 0.11%
     - 17.26 mW
     - n/a
   * - deseg
     - 0 (347,251 in rules that stock blocks break)
     - pass
     - 0.62%
     - 149.63 mW
     - n/a
   * - lanebank-eco
     - 0 (25,857 in rules that stock blocks break)
     - pass
     - 0.11%
     - 17.29 mW
     - 0.54%
   * - deseg-eco
     - 0 (347,558 in rules that stock blocks break)
     - pass
     - 0.63%
     - 150.05 mW
     - 0.64%

Power is on the workload at TT and rests on the SRAM's single-corner model
and the limits' fixed allowance of 3 mW per SRAM, so it is an estimate.
Against release 1.0 (run r18) the partition fell from 27.33 to 17.26 mW and
the top from 231.12 to 149.63 mW, against goals of 20.1 and 173.3 mW. The
cells' own power fell from 4.02 to 3.45 mW in the partition and from 12.46 to
11.51 mW in the top. ``make power-breakdown`` gave the split by kind and
unit (``build/power/``), and every configuration's parts added up to its
figure:

::

   build/power/lanebank.txt: BREAKDOWN PASS
   build/power/deseg.txt: BREAKDOWN PASS
   build/power/lanebank-eco.txt: BREAKDOWN PASS
   build/power/deseg-eco.txt: BREAKDOWN PASS

.. list-table:: Power split, mW (estimate)
   :header-rows: 1

   * - configuration
     - SRAM allowance
     - SRAM Liberty
     - partitions
     - cells
     - total
   * - lanebank
     - 12.000
     - 1.816
     -
     - 3.449
     - 17.265
   * - lanebank-eco
     - 12.000
     - 1.817
     -
     - 3.477
     - 17.294
   * - deseg
     -
     -
     - 138.117
     - 11.510
     - 149.627
   * - deseg-eco
     -
     -
     - 138.355
     - 11.695
     - 150.051

The DRC deck ran on a sample of windows, 36 of the partition's 112 and 274 of
the top's 1,368, as the sign-off command draws them. Its equivalence check
of the partition rests 43 of 14,097 compare points (CRC16 state) on 20,000
random cycles rather than a proof. Mutants: 30 of 30 in the partition, 29
of 30 at the top with survivor 25, and 20 of 20 in control logic at each
level; the top's draw set aside one control mutant, an SRAM clock enable
held high.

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
     - +47.2, +32.5, +9.5 ps
     - +4.2, +33.1, +9.5 ps
   * - targets
     - 11 of 11
     - 11 of 11
   * - SLVT share (lanebank, deseg)
     - 7.6%, 6.1%
     - 7.6%, 6.0%
   * - port-register skew (lanebank at FF, deseg at SS)
     - 10.4, 22.6 ps
     - 10.6, 22.7 ps
   * - IR drop of both levels added
     - 0.74%
     - 0.74%

``make eco-check``: no banned instance left at either level (47 swapped in
the partition with 8 added cells, 76 at the top with 23), and other changes
0 of 14,692 instances (0.00%) in the partition and 109 of 56,269 (0.19%) at
the top. The bank's clock-gate bench passed, and its self-test failed on both
patches as it should (the early enable lost 102 words, the queue without its
reset 7). ``make mutant-proofs``: both proofs passed (depth 16 in 3 s, depth
12 in 137 s). Every other self-test failed on its bad input as it should:
scan (a cut and a swapped link), four-state reset, flat timing (no
parasitics, period halved), targets (eight bad inputs), power breakdown
(three), ECO count (four), kit derivation (four) and both mutant proofs.

The ECO'd flat setup of +4.2 ps is lane 3's decoder input, from the port
to ``u_lanebank3``'s ``lane_rx`` register. ``deseg-eco`` times that wire
against the partition's timing view and reads +24.2 ps; flat timing times
the wire, with the ECO's slew buffers, and the partition's input path
together. It is positive, and the kit update's base margins are judged on the
base, where flat setup is +47.2 ps.

CI: ``.ci/run`` on a clean clone of 89031b9, whose code is that of b437c43,
with an empty HOME and ``env -i``: exit 0 in 23 min 27 s, on a machine loaded
by a top-level sign-off run at the same time. The same on a clean clone of
ba8a429, after this run, on an idle machine: exit 0 in 14 min 0 s.

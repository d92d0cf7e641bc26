r32 partitions clocked by their decoder inputs' hold
=====================================================

Run r31 left lane 7's decoder inputs 8.2 ps short in ``func1100`` at SS in
the top's sign-off (16.6 ps after the kit update, 17.3 ps after the
metal-only ECO), while flat timing passed at +6.3 ps. Both count a port's
budget from a register's late arrival to the capture register's early one,
so 5% OCV on both sides of about 400 ps of tree takes some 40 ps from every
decoder input, and the long wires to the eastern partitions had no more to
give. The top's sign-off counts from the top's own registers, and flat
timing from the mean of all registers, most of them the partitions'.

Commit 9e133c9 changes how the partitions are clocked.

* The partition's views session writes the mean latency of its flip-flops
  at SS (146.1 ps) beside its Liberty views, and the top's tree aims each
  partition pin at the top's mean flip-flop arrival less that latency, in
  place of the model's mid-spread figure, which moved with the tree
  builder's balance by some 10 ps from one placement to the next.
* Each pin then moves by its decoder inputs' hold at FF, measured once its
  chain is built: up to 18 ps later where hold is to spare (lanes 2, 3, 6 and
  7, and lane 5 by 15.3 ps), up to 15 ps earlier where it is short (lanes 0
  and 4, which landed about 10 ps earlier, a chain buffer being the step).
* The routing stages repair each lane's decoder inputs with the budget
  raised by its partition's lead, and the kit-update ECO's repair does the
  same, since flat timing sees only part of a lead.
* Hold buffers that the repair took in RVT or LVT become SLVT at their
  drive, and the decoder input port buffers are SLVT.
* In the partition, the register that drives ``dec_ready`` is clocked one
  tree level early; its own input had +124.8 ps in ``func1100``.

Trials
------

Each trial was judged on the base layout by the top's sign-off timing
(``--only slack``) and by flat timing in ``func1100`` at SS, with the same
script as the flat check and a per-lane report. Slack in ps.

.. list-table::
   :header-rows: 1

   * - layout
     - top sign-off, worst
     - flat, worst lane
     - flat, lane 7
     - port skew flat
   * - r31 (middle of the model's spread, no lead)
     - -8.2
     - +6.3 (lane 7)
     - +6.3
     - 24.9
   * - pins on the flip-flop mean, lead 0 to 25 by hold
     - +11.2
     - -22.8 (lane 5)
     - -10.2
     - 22.9
   * - the same, repair without the lead
     - +10.7
     - -20.2 (lane 0)
     - +6.6
     - 22.0
   * - lead -25 to +25 (lanes 0 and 4 at -10 and -13)
     - not run
     - -18.8 (lane 4)
     - +4.4
     - 26.5
   * - lead -25 to +25 (lanes 0 and 4 at -32 and -36)
     - not run
     - +6.7 (lane 1)
     - +25.0
     - 46.5
   * - lead 0 to 25, hold buffers made SLVT from here on
     - not run
     - -14.3 (lane 0)
     - +5.5
     - 21.7
   * - lead -15 to +18
     - +17.0
     - -1.5 (lane 4)
     - +8.3
     - 24.6
   * - lead -20 to +18 (lane 0 at -32)
     - not run
     - +8.4 (lane 1)
     - +12.4
     - 47.6
   * - lead -15 to +18, SLVT port buffers (commit 9e133c9)
     - +25.1
     - +6.3 (lane 4)
     - +10.9
     - 25.5

Without the raised budget the repair left lane 7's wire with one drive-6
stage of 88.8 ps to the partition, since the top's timing read the lead in
full. A flat path of lane 4 on the fourth layout shows the cost of the hold
padding on the short western wires:

.. code-block:: text

   383.2  974.2 ^ input external delay
    39.6 1023.3 ^ input7615/Y (BUFx2_ASAP7_75t_R)
    41.5 1064.8 ^ hold11570/Y (BUFx2_ASAP7_75t_R)
    33.9 1098.7 ^ hold33064/Y (BUFx2_ASAP7_75t_R)
    26.8 1125.5 ^ hold33065/Y (BUFx2_ASAP7_75t_R)
   ...
   -18.8   slack (VIOLATED)

The repair took BUFx4 and RVT cells there although the hold procedure
withholds them; they are now made SLVT after each hold repair. A first
version that made every hold buffer an SLVT BUFx2 shrank buffers that the
setup repair had widened and cost 20 ps on the extracted routes; it was
replaced by the swap at each buffer's drive.

The reviewer's cases CK1 to CK6 of the design review were answered from
these trials.

Sign-off
--------

The chosen layouts were built once more from commit 9e133c9 by ``make``, the
kit-update and metal-only ECOs were run on them, and the sign-off command ran
on the five configurations one at a time with ``--record``, each with its
power configuration in ``func1100`` beside it. Slack in ps, setup at SS,
hold at FF.

.. list-table::
   :header-rows: 1

   * - configuration
     - func
     - func1100
     - hold
     - verdict
   * - ``lanebank``
     - +66.4
     - +34.4
     - +10.4
     - SIGNOFF PASS, 28 checks passed
   * - ``deseg``
     - +57.1
     - +25.1
     - +15.0
     - SIGNOFF PASS, 29 checks passed
   * - ``lanebank-eco``
     - +67.2
     - +30.6
     - +10.5
     - SIGNOFF PASS, 29 checks passed
   * - ``deseg-eco``
     - +55.7
     - +23.7
     - +14.9
     - SIGNOFF PASS, 30 checks passed
   * - ``deseg-metal-eco``
     - +55.1
     - +23.1
     - +14.9
     - SIGNOFF PASS, 30 checks passed

The worst ``func1100`` paths are decoder inputs: ``dec_data[288]`` to lane 4
on the base (+25.1 ps) and ``dec_data[494]`` to lane 7 after the kit update
(+23.7 ps), and on the metal-ECO'd top +23.1 ps. In run r31 lane 7 read -8.2 and -16.6 ps there. The partition's
own worst ``func1100`` path is no longer ``dec_ready`` (+12.8 ps in run r31).

Other figures: power on the workload at TT in ``func`` 17.31 mW per partition
(17.34 mW after the kit update) and 153.00 mW at the top with eight
partitions (153.52 mW after the kit update); in ``func1100`` 17.78 and
17.81 mW per partition and 15.95 and 16.25 mW for the tops' own cells; IR
drop 0.11% and 0.63%. The kit-update ECO changed 0.85% of the partition and
1.06% of the top, as the sign-off command counts, and swapped all 71 and 106
banned instances.

Own checks
----------

On the base layout scan shift passes through all 18 chains (51,041
flip-flops, 4,537 in a partition), the four-state reset check passes, flat
timing passes in every mode (+38.3 ps in ``func``, +6.3 ps in ``func1100``,
+10.2 ps of hold at FF, +10.2 ps in shift), and the targets pass 11 of 11:
SLVT 9.0% and 32.1%, port-register skew 28.6 ps in the partition, whose
``dec_ready`` register now arrives 28.7 ps before the mean, and 25.5 ps at
the top, IR drop of both levels added 0.75%, write latency 8 cycles. On the
kit-update ECO'd layout flat timing reads +36.3, +4.3 and +10.8 ps.
The own checks pass on the kit-update ECO'd layout (scan, four-state reset,
flat timing, targets 11 of 11 with SLVT 8.9% and 32.0% and port-register
skew 28.7 and 25.6 ps) and on the metal-ECO'd top (scan, flat timing +36.3,
+4.3 and +10.8 ps, targets 11 of 11). The metal-ECO'd targets were run once
before that configuration's sign-off report existed and failed for want of
its drop figure; they passed when run again after it.

Every self-test fails on its bad input but the flat-timing self-test:
halving the period took the base's worst setup slack from +38.3 to -346.4
ps, 384.7 ps against its 400 ps bound. It stays a listed miss. The mutant
proofs pass, and the ECO count passes (0 banned instances left).

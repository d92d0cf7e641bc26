r30 release 1.3 candidate at 751 and 786 ps: sign-off in three modes
=====================================================================

A clean ``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release``
of commit edc38fe started at 20:03 UTC in a fresh clone with an empty build
folder. Commit edc38fe sets the partition's ``func1100`` decoder budgets back
to 751 ps on the inputs and 786 ps on ``dec_ready``, the budgets of run r28,
after run r29's 776 and 760 ps had left lane 7's decoder input 2.2 ps short
in flat timing after the kit-update ECO. Nothing else in the design or the
flow changed.

The run is the decisive run of the candidate, not its release run, because it
was not one uninterrupted ``make signoff``:

* The records of the new layouts were written while the run went on, by
  partial ``--record`` runs in two other clones whose build folders linked
  to this run's layouts. Commit 9beef49 (``lanebank``, ``deseg``,
  ``lanebank-eco`` and the kit-update ECO'd top's changed share) was pulled
  into the clone at 21:46, commit de0e22b (``deseg-eco``, the metal-ECO'd
  top's synthesized cells) at 22:23 and commit 8a4a98b (``deseg-metal-eco``)
  at 23:18, each, but for ``lanebank``'s rows, before any run's record check
  read the rows that it changed. All three
  change ``runs/signoff.csv`` alone.
  ``lanebank``'s run had compared its figures with run r29's records before
  the first pull, and passed within the record check's 2%.
* At 21:24 the kernel stopped ``deseg``'s sign-off process for want of
  memory, while the two record runs and a run of ``.ci/run`` went on beside
  it; that run had passed 12 checks and left no verdict. The make went on
  with the next configurations, and ``lanebank-eco`` passed. It was stopped
  at 22:05, as ``deseg-eco``'s run began, and restarted in the same clone as
  ``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release
  SIGNOFF_CONFIGS="deseg deseg-eco deseg-metal-eco"``, which rebuilt nothing
  (every stage's inputs were unchanged) and ran the three top configurations
  and the own checks.

Layouts
-------

The five layouts took 30 minutes and are run r28's: the partition's flow
slack, the kit-update ECO's counts and the metal-only ECO's per-output slack
equal run r28's figures. The kit-update ECO swapped 54 banned instances in
the partition (7 cells added) and 77 at the top (21 added); its other
changes were 1 moved cell in the partition (0.01%) and, at the top, 290
added, 1,000 resized and 4 moved cells (1.93% of 67,140, by the project's
own count). The metal-only ECO used 28 spare ANDs and added, removed,
resized and moved no cell.

.. list-table:: Metal-only ECO at 909 ps, slack of the gated outputs at SS (ps)
   :header-rows: 1

   * - outputs
     - before
     - after
     - cost
   * - read-out, 10 outputs
     - +145.9 to +196.4
     - +97.6 to +106.5
     - 48.0 to 89.9
   * - status and descriptor, 18 outputs
     - +131.6 to +146.9
     - +90.5 to +96.5
     - 36.8 to 56.4

Every gated output keeps more than 25 ps after the ECO, so a second spare
AND at the same cost still fits (design review, SG3).

Sign-off
--------

.. list-table:: Worst slack in ps, setup at SS, hold at FF, and verdicts with the release bars
   :header-rows: 1

   * - configuration
     - func
     - func1100
     - hold
     - verdict
   * - ``lanebank``
     - +41.8
     - +9.8 (``dec_ready``)
     - +7.2
     - SIGNOFF PASS, 28 checks passed
   * - ``deseg``
     - +50.1
     - +18.1
     - +9.3
     - SIGNOFF PASS, 29 checks passed
   * - ``lanebank-eco``
     - +37.8
     - +5.8 (``dec_ready``)
     - +8.3
     - SIGNOFF PASS, 29 checks passed
   * - ``deseg-eco``
     - +50.3
     - +18.3
     - +12.8
     - SIGNOFF PASS, 30 checks passed
   * - ``deseg-metal-eco``
     - +49.8
     - +17.8
     - +12.8
     - SIGNOFF PASS, 30 checks passed

.. code-block:: text

   SIGNOFF PASS lanebank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lanebank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS deseg-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS deseg-metal-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's working tree.
Each record check compared all its figures within 2% (a slack within 2% of
the period). Other figures of the same runs: power on the workload at TT in
``func`` 17.374 mW per partition (17.404 mW after the kit update) and 153.32
mW at the top with eight partitions (153.87 mW after the kit update);
IR drop 0.11% and 0.63%; DRC 0 markers (25,694 and 336,662 in the rules that stock blocks break, on the
base layouts) and LVS passed at both
levels; coverage 97.5% of lines and 95.7% of branches at the top; mutants 29
of 30 (survivor 25 again) and 20 of 20 in control logic at the top, 30 of 30
and 20 of 20 in the partition. The kit-update ECO's changed share, as the
sign-off command counts it, is 0.58% of the partition and 4.42% of the top.

Power in func1100
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - power (mW)
     - goal (mW)
   * - ``lanebank-power1100``
     - 17.851
     - 20.9
   * - ``lanebank-eco-power1100``
     - 17.883
     - 20.9
   * - ``deseg-power1100``
     - 15.717, the top's own cells alone
     - 181.0
   * - ``deseg-eco-power1100``
     - 16.066, the top's own cells alone
     - 181.0
   * - ``deseg-metal-eco-power1100``
     - 16.066, the top's own cells alone
     - 181.0

As in run r29, the top's power configuration counts the partitions only
through a whole run of the partition's own that says PASS, so its goal
judged the top's own cells. Summed by hand, the top with eight partitions
takes 15.717 + 8 x 17.851 = 158.53 mW, and after the kit update
16.066 + 8 x 17.883 = 159.13 mW, within 181.0 mW; no sign-off check has judged these sums.

Flat timing
-----------

``make flat-timing`` on the three sets of layouts, the ECO'd ones with
``B=build/eco`` and ``B=build/metal-eco``, run from a third clone whose build
folder linked to this run's layouts while the top's sign-off went on, and
again for the base by the run's own checks:

.. list-table:: Flat timing in ps
   :header-rows: 1

   * - layout
     - func setup SS
     - func1100 setup SS
     - hold SS
     - hold FF
   * - base
     - +48.6
     - +16.6
     - +31.3
     - +8.5
   * - kit-update ECO
     - +43.8
     - +11.8
     - +34.7
     - +9.0
   * - metal-only ECO
     - +43.8
     - +11.8
     - +34.7
     - +9.0

The worst ``func1100`` paths are decoder inputs of lane 1 (``dec_index[7]``
on the base, ``dec_data[123]`` after the kit update). ``make
decoder-lanes`` gives, in ``func1100`` at SS:

.. list-table:: Decoder paths by lane in func1100 at SS, ps
   :header-rows: 1

   * - lane
     - inputs, base
     - inputs, ECO'd
     - ``dec_ready``, base
     - ``dec_ready``, ECO'd
     - input hold at SS, base
   * - 0
     - +16.6
     - +16.5
     - +133.8
     - +129.3
     - +89.8
   * - 3
     - +30.6
     - +13.9
     - +39.4
     - +33.8
     - +73.5
   * - 4
     - +24.4
     - +31.3
     - +122.6
     - +115.9
     - +85.0
   * - 7
     - +29.3
     - +16.1
     - +36.3
     - +28.2
     - +78.3

The report covers lanes 0, 3, 4 and 7 at SS only. Flat timing of the whole
design, which covers all eight lanes, gives the hold at FF above.

Own checks
----------

The own checks ran in the run's clone in three groups, as ``make signoff``
runs them, but beside the ECO'd tops' sign-offs rather than after them:
those on the base layouts once ``deseg``'s sign-off had ended, those on the
kit-update ECO'd layouts once ``deseg-eco``'s had ended, and those on the
metal-ECO'd top last.

* Base layouts: scan shift and capture passed (2 chains and 4,536
  flip-flops in the partition, 18 chains and 51,033 at the top), the
  four-state reset simulation passed, flat timing passed in both modes, and
  all 11 targets were met: SLVT share 12.1% and 27.3%, port-register skew
  6.8 and 14.3 ps at SS, IR drops added 0.74%, write latency 8 cycles. The
  power bench, the power breakdown of ``lanebank``, ``deseg`` and
  ``lanebank-eco``, the ECO count, the kit-update script's and the mutant
  proofs' self-tests, and both mutant proofs passed.
* Two parts of this group failed. The flat timing self-test failed on its
  own pattern: the halved-period run failed flat timing as it should
  (-357.9 ps), but the self-test looked for a verdict line without the
  period, which the verdict names since the speed grade's mode was added.
  Commit 33d00fb fixes the pattern. The power breakdown of ``deseg-eco``
  had no report yet, since its sign-off was still running. Both were run
  again in the clone after ``deseg-eco``'s sign-off, with commit a70c423
  pulled in (it holds 33d00fb), and passed: the self-test read -357.9 ps
  with the period halved against +48.6 ps as built, and every other
  self-test of the group failed on its bad input as it should.
* Kit-update ECO'd layouts: scan, the four-state reset simulation, flat
  timing in both modes and the 11 targets passed (SLVT share 12.1% and
  27.8%, port-register skew 7.0 and 14.4 ps).
* Metal-ECO'd top: scan, flat timing in both modes (the same figures as
  the kit-update ECO'd layouts) and the 11 targets passed (SLVT share 12.1%
  and 27.8%, port-register skew 7.0 and 14.5 ps), the four-state reset
  simulation of the metal-ECO'd top passed, the patched bench passed every
  run and its self-test failed on the unpatched top, and the self-tests of
  the metal-only stage (diff, frozen, supply) and of the four-state
  simulation failed on their bad inputs. ``make decoder-lanes`` gave the
  table above, and ``make decoder-layers`` found 99.6% or more of lanes 3
  and 7's decoder wiring on M5 to M7 on both layouts. The group ended with exit
  0 after 10 minutes.


After the own checks, ``make -B doc-images`` in the clone, meant to draw
the candidate's pictures, remade the layout stages too and was stopped after
10 minutes; the clone's build folder no longer holds the run's state, and no
picture of this run was committed.

Run time
--------

The layouts took 30 minutes (20:03 to 20:33). Each sign-off, from the
configuration's start to its report:

.. list-table::
   :header-rows: 1

   * - run
     - minutes
   * - ``lanebank``, ``lanebank-eco``
     - 16, 16
   * - ``deseg``
     - 65, with the record runs beside it (50 to 55 in run r29)
   * - ``deseg-eco``, ``deseg-metal-eco``
     - 49, 56
   * - power in ``func1100``: partitions, tops
     - 8 and 9; 14 each
   * - own checks: base, ECO'd, metal-ECO'd
     - 7, 2, 10

Run one after another, as ``make signoff`` did at commit edc38fe, these add
up to about 5 h 5 min; release 1.2's release run took 3 h 35 min (run r26).
The added mode brings a third timing mode into every sign-off, whose share
this run did not measure, and five power runs in ``func1100``, which took 59
minutes together. ``make signoff`` now runs each
power run beside its configuration's sign-off (commit a70c423), as this
run's second part did for the ECO'd tops, which takes the estimate to
about 4 h 10 min. That leaves room to land within a session only if the
run starts early in it.


r29 release 1.3 candidate: layouts at 909 ps, sign-off in three modes
=====================================================================

One clean ``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release``
of commit 453cb56 started at 15:28 UTC in a fresh clone with an empty build
folder. It built both levels at 909 ps, with the partition's ``func1100``
decoder budgets of 776 and 760 ps, took them through the kit-update and the
metal-only ECOs, and then ran the sign-off configurations in order. The
record figures in ``runs/signoff.csv`` were still release 1.2's, so every
configuration's record check was expected to fail, and the run serves as
the decisive run of the candidate, not as the release run.

An earlier clone of the same commit built the same layouts and was stopped
in its top's sign-off. Its build folder served the partial sign-off runs
that recorded the candidate's figures and the own flat timing below. Every
figure that both builds gave agreed exactly (the partition's flow slack, the
top's setup slack of 16.276 ps and power of 13.592 mW), so the layouts are
the same.

Layouts
-------

The five layouts took 22 minutes. The partition closed its flow at +10.2 ps
setup at SS and +4.7 ps hold at FF in its flow's view. The metal-only ECO
used 28 spare ANDs and added, removed, resized and moved no cell.

.. list-table:: Metal-only ECO at 909 ps, slack of the gated outputs at SS (ps)
   :header-rows: 1

   * - outputs
     - before
     - after
     - cost
   * - read-out, 10 outputs
     - +136.5 to +184.5
     - +78.5 to +88.8
     - 48.5 to 104.5
   * - status, 18 outputs
     - +111.5 to +138.8
     - +75.2 to +97.6
     - 28.4 to 43.7

Every gated output keeps more than its cost plus 25 ps, so a second
spare AND at the same cost still fits.

Sign-off
--------

.. list-table:: Worst slack in ps, setup at SS, hold at FF
   :header-rows: 1

   * - configuration
     - func
     - func1100
     - hold
     - checks
   * - ``lanebank``
     - +39.3
     - +23.5
     - +7.2
     - 28 passed; ``record`` failed
   * - ``deseg``
     - +48.3
     - +16.3
     - +14.7
     - 28 passed; ``levels`` and ``record`` failed
   * - ``lanebank-eco``
     - +35.4
     - +22.2
     - +7.9
     - 29 passed; ``record`` failed
   * - ``deseg-eco``
     - +38.9
     - +6.9
     - +14.7
     - 29 passed; ``levels`` and ``record`` failed

The record checks failed on figures that the new mode moves: the timed
endpoints (19,282 to 28,923 in the partition and 63,944 to 95,916 at the
top, since each mode times every endpoint), the top's setup slack (43.6 to
16.3 ps, more than 2% of the period) and the kit-update ECO's changed share
of the partition (0.54% to 1.06%, within the 6% goal) and of the top
(0.52% to 0.62%). The top's ``levels`` checks failed because the partition's
runs said FAIL. The sign-off run of ``deseg-metal-eco`` had not ended when
this record was written.

.. code-block:: text

   SIGNOFF FAIL lanebank (not signed off): 28 passed; failed: record
   SIGNOFF FAIL deseg (not signed off): 28 passed; failed: levels, record
   SIGNOFF FAIL lanebank-eco (not signed off): 29 passed; failed: record
   SIGNOFF FAIL deseg-eco (not signed off): 29 passed; failed: levels, record

Other figures of the same runs: power on the workload at TT in ``func``
17.248 mW per partition (17.274 mW after the kit update) and 151.58 mW at
the top with eight partitions (152.0 mW after the kit update); IR drop 0.14% and 0.63%; DRC 0 markers
(339,978 in the rules that stock blocks break) and LVS passed at both
levels; coverage 97.5% of lines and 95.7% of branches at the top; mutants 29
of 30 (survivor 25 again) and 20 of 20 at the top, 30 of 30 and 20 of 20 in
the partition.

Records
-------

The candidate's figures in ``runs/signoff.csv`` were written with
``--record`` by partial runs of the five configurations on the stopped
clone's layouts: ``size``, ``placement``, ``routing``, ``exceptions``,
``slack``, ``power`` and ``constrained``, and ``size``, ``frozen`` and
``goals`` for the ECO'd changed share. Each figure that the partial runs
wrote equals the one that run r29's own sign-off measured, where it ran.
As in runs r22 and r25, the top's power rows hold the top's own power plus
eight times the partition's (13.592 + 8 x 17.248 = 151.575 mW, and 152.043
mW for both ECO'd tops), because a partial run does not count the
partitions. Run r29's ``deseg`` measured 151.575 mW and its ``deseg-eco``
152.0 mW.

Power in func1100
-----------------

The power configurations ran the workload at 909 ps:

.. list-table::
   :header-rows: 1

   * - configuration
     - power (mW)
     - goal (mW)
   * - ``lanebank-power1100``
     - 17.712
     - 20.9
   * - ``lanebank-eco-power1100``
     - 17.74
     - 20.9
   * - ``deseg-power1100``
     - 14.913, the top's own cells alone
     - 181.0
   * - ``deseg-eco-power1100``
     - 15.195, the top's own cells alone
     - 181.0

The top's run counts the partitions only through a signed-off run of the
partition's own, and the partition's power configuration runs three checks
alone, so the top's goal judged the top's own cells. A run of the top's
configuration with ``levels`` added confirmed it: ``levels`` failed with "no
run of its own has judged this GDS" and the power stayed 14.913 mW. Summed
by hand from the two runs, the top with eight partitions takes 14.913 + 8 x
17.712 = 156.61 mW, and after the kit update 15.195 + 8 x 17.741 = 157.13
mW, both within 181.0 mW, but no sign-off check has judged these sums.

Flat timing
-----------

``make flat-timing`` on the three sets of layouts, the ECO'd ones with
``B=build/eco`` and ``B=build/metal-eco``:

.. list-table:: Flat timing in ps
   :header-rows: 1

   * - layout
     - func setup SS
     - func1100 setup SS
     - hold SS
     - hold FF
   * - base
     - +39.9
     - +7.9
     - +29.5
     - +4.7
   * - kit-update ECO
     - +29.8
     - -2.2 (FAIL)
     - +37.4
     - +5.4
   * - metal-only ECO
     - +29.8
     - -2.2 (FAIL)
     - +37.4
     - +5.4

Two endpoints fail after the kit update, both on lane 7's ``dec_tb[28]``
input into the partition's ``u_lane_rx`` entry registers (total -4.2 ps)::

   591.0  995.0 v input external delay
    18.8 1013.8 v dec_tb[28] (in)
    38.1 1051.9 v rebuffer1380/Y (BUFx2_ASAP7_75t_SL)
    20.7 1072.6 v rebuffer7637/Y (BUFx12f_ASAP7_75t_SL)
    46.3 1118.9 v load_slew15830/Y (BUFx12f_ASAP7_75t_SL)
    51.3 1170.2 v rebuffer1381/Y (BUFx12f_ASAP7_75t_SL)
    41.6 1211.8 v u_lanebank7/input1335/Y (BUFx3_ASAP7_75t_SL)
   350.7 1259.7   clock network delay (propagated)
          -2.2   slack (VIOLATED)

The top's wire takes 156 ps from the port to the partition's pin, with a
drive-2 buffer at the port, and the capture register's clock arrives 53 ps
before the 404 ps reference. The ECO'd partition's own worst slack in
``func1100`` is +22.2 ps, so its 776 ps budget on this input is more than
flat timing leaves on lane 7 after the kit update, the case that SG1 and SG4
of the design review foresaw. The top's own sign-off of the ECO'd layout
reads +6.9 ps at its worst in ``func1100``, 9.1 ps above flat timing, about the
offset between the two that the plan's section on the speed grade derives.
Release 1.3 is not releasable until this is closed.

Not run
-------

The own checks of ``make signoff`` (scan, X-propagation, targets, the
ECO and metal checks and their self-tests) had not run when this record was
written; flat timing above was run separately. The run's time is therefore
not recorded here.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 3ef197a, with an empty HOME and no
environment beyond PATH, ended with exit 0 in 1,173 s (19 min 33 s) while
run r29 went on. The commits after it change only documents and run
records.

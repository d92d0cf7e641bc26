r25 kit-update ECO on the new base, and the metal-only ECO of the top
====================================================================

The kit-update ECO ran on run r24's base (``make THREADS=8 eco``), then the
metal-only ECO on the ECO'd top (``make THREADS=8 metal-eco metal-eco-views
metal-eco-tb``). The sign-off command recorded the figures of all five
configurations for the release run's record check.

Kit-update ECO
--------------

The ECO holds every spare cell (``dont_touch``), traces the decoder wires
again and sets M5 to M7 on them before its repair and before each routing.

.. list-table::
   :header-rows: 1

   * - level
     - banned instances swapped
     - added cells
     - other changes
   * - ``lanebank``
     - 47
     - 0
     - 1 moved in legalization, 0.54% with the swaps (sign-off
       ``eco_changed_pct``)
   * - ``deseg``
     - 85
     - 34
     - 34 resized

No spare cell was swapped, resized or moved at either level, and no banned
instance is left (``make eco-check``).

The layers held: after the ECO the decoder wires of lanes 3 and 7 were
81.2% and 77.8% M6, as in the base (``make decoder-layers``)::

   lane 3: 257 nets, 26375 um, M2 0.0%, M3 0.1%, M4 0.1%, M5 2.9%, M6 81.2%, M7 15.7%, 11831 vias
   lane 7: 325 nets, 27511 um, M2 0.1%, M3 0.1%, M4 0.3%, M5 3.7%, M6 77.8%, M7 18.0%, 16361 vias

Flat setup of lanes 3 and 7 at SS after the ECO (``make decoder-lanes``, ps):

.. list-table::
   :header-rows: 1

   * - attempt
     - lane 3 input
     - lane 7 input
     - ``dec_ready`` 3, 7
   * - release 1.1, no layer range (run r23)
     - +4.2 (flat worst)
     -
     -
   * - the range set again in the ECO (design review, MR1)
     - +4.1
     - +0.8
     - +66.8, +51.8
   * - and the top repaired to 35 ps with every move of the repair
     - +18.2
     - +16.3
     - +66.7, +53.1
   * - the partitions' pins clocked 10 ps later (r24), on a copy
     - not reached
     - not reached
     - the base top fell to +14 ps on ``dec_ready[7]``

The goal of +20 ps was missed by 1.8 and 3.7 ps. With the range held, the
new slew buffers of the ECO's repair on the wires of lane 7 were weak
(``BUFx4f``, 57 ps), and the restricted repair, which may only resize,
left them. The repair at the top with every move allowed took the
top's own timing to +30.6 ps, short of its 35 ps target. The partition's
timing model reads lane 7's inputs about 15 ps better than flat timing, so
the repair saw less to mend than flat timing does. The best figure is
+16.3 ps on lane 7's ``dec_data[485]``, against +0.8 ps before the repair
and +4.2 ps in release 1.1.

Metal-only ECO
--------------

``flow/metal/netlist_diff.py`` compared the patched synthesis with the
ECO'd layout's netlist over 222 outputs and found 28 changed, each one
two-input AND of its old value with ``ro_valid`` or ``sts_valid``. The stage
built them from 28 ``AND2x2`` spares of the read-out (10), status (12) and
descriptor ready (6) clusters, rewired them and routed 61 nets::

   spares_used 28
   spare_gates 28
   spare_buffers 0
   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   supply wiring unchanged: 171971 shapes

The spare-use report (``build/metal-eco/deseg/final/spares.txt``) gives each
gate's cluster, its distance to the register that it serves (15 to 25 µm
for the status bits, 71 to 89 µm for the read-out fields, whose registers
lie back in the spine), to the cut (0.4 to 43 µm) and to the cell that it
drives (5 to 19 µm), and the port's slack at SS before and after: read-out
+171 to +232 ps before, +75 to +77 ps after, all on ``ro_valid``'s path;
status +91 to +125 ps before, +62 to +101 ps after.

Sign-off and records
--------------------

``deseg-metal-eco`` was judged in a whole run with ``--record`` (54 min).
Every check passed but ``levels``, which had no run of the ECO'd
partition's own in this build folder to read::

   PASS  frozen       6 of 6 items passed, 752 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  drc, lvs, ir, routing, slack, electrical, bench, mutants, coverage
   FAIL  levels       0 of 1 items passed
           fail lanebank: no run of its own has judged this GDS
   figures: synth_cells=36593 ... setup_slack_ns=0.033072 hold_slack_ns=0.015924
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

Its frozen check kept base layers, ports, pins, pin order, outline and the
clock tree against the kit-update ECO'd top. Equivalence was proved
against the patched synthesis. Its mutants, drawn from the patched RTL,
caught 29 of 30 and 20 of 20 in control logic; the survivor is number 25,
the register acknowledge without its core reset, as in the base's draw.
Coverage was 97.5% of lines and 95.7% of branches.

``lanebank``, ``lanebank-eco``, ``deseg`` and ``deseg-eco`` were recorded
with ``--only`` on the checks that give the recorded figures (bench, size,
placement, routing, slack, constrained, exceptions, power, and frozen and
goals for the ECO). All of them passed. A top-level run that does not
count the partitions gives the top's own power alone (12.60 mW for
``deseg``, 12.87 mW for ``deseg-metal-eco``, 12.87 mW for
``deseg-eco``), so those rows hold that figure plus eight times the
partition's own record, as in run r22.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS / hold FF (ps)
     - ``power_mw``, estimate
     - cells of the synthesis
   * - ``lanebank``
     - +40.0 / +8.9
     - 17.29
     - 11,760
   * - ``lanebank-eco``
     - +38.9 / +9.4
     - 17.32
     - 11,760
   * - ``deseg``
     - +43.6 / +15.8
     - 12.60 + 8 x 17.29 = 150.96
     - 36,474
   * - ``deseg-eco``
     - +33.1 / +15.9
     - 12.87 + 8 x 17.32 = 151.46
     - 36,474
   * - ``deseg-metal-eco``
     - +33.1 / +15.9
     - 12.87 + 8 x 17.32 = 151.46
     - 36,593

The top's synthesis gives 36,474 cells against 36,244 in run r23: it reads
the partition's new timing views, which the spares and the partition's
``scan_en`` repair changed.

The frozen check's self-test (``make metal-eco-frozen-selftest``) ran the
stage again with one spare moved by a site. The sign-off command's frozen
check failed on it, as it must, and passed every other item::

   FAIL  frozen       5 of 6 items passed, 297 s
           fail base_layers: 2 changes: spare_spine00_and2_0 (AND2x2_ASAP7_75t_L gone from 19.764 165.51 MX),
                spare_spine00_and2_0 (AND2x2_ASAP7_75t_L new at 19.818 165.51 MX)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=1 nets_rerouted=65

The supply comparison's self-test (``make metal-eco-supply-selftest``) took
one VSS shape off after the rewiring, and the stage stopped with "the
supply wiring differs from the start's".

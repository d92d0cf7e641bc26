r17 kit-update ECO on the base closure
======================================

The ECO (``make eco``, ``flow/common/eco.tcl``) ran on the routed base
databases of run r16, the partition first and then the top on the ECO'd
partition's views. It swaps every banned instance, re-extracts with the kit
update's rules, repairs where a margin is missed, and routes the changed nets
again. The floorplan, macros, pins and power grid are those of the base.

Cost of the kit update before the ECO
-------------------------------------

Each base layout was timed in the flow on the updated rules before any edit
(``build/eco/LEVEL/final/base.txt``), against its sign-off figures on the base
kit (runs r15 and r16). Slack in ps, functional mode.

.. list-table::
   :header-rows: 1

   * - level
     - base kit, sign-off, SS setup and FF hold
     - updated rules, flow, before the ECO
     - after the ECO, flow
   * - lanebank
     - +41.7, +8.9
     - +28.9, +9.4
     - +25.3, +9.4
   * - deseg
     - +49.0, +13.0
     - +51.9, +16.1
     - +24.5, +16.1

In the flow's own timing the partition reads +28.8 ps on the base rules
(run r15) and +28.9 ps on the updated ones, and the top +56.5 ps and
+51.9 ps, so the update costs the partition nothing and the top 4.6 ps there.
Sign-off reads the partition about 13 ps better than the flow. Most of what
both levels lose is the ECO's own edits.

Edits
-----

.. list-table::
   :header-rows: 1

   * - level
     - banned flip-flops
     - banned gates split
     - other changes (``make eco-check``)
     - nets routed again
   * - lanebank
     - 19: 18 to RVT, 1 to drive 2
     - 4
     - 0 of 15,211 (0.00%)
     - 24
   * - deseg
     - 37, all to RVT
     - 22
     - 9 added and 9 resized of 59,557 (0.03%)
     - 145

No banned instance is left at either level. At the top, the slew repair on
the updated wire loads put single buffers on long decoder wires and resized
nine cells, among them four of the AXI outputs' hold buffers of run r16. The
buffers cost those wires up to 27 ps, and the setup repair to 20 ps recovered
part of it, so the top ends at +24.5 ps in the flow.

Sign-off under the updated kit
------------------------------

Both ECO configurations give every corner the updated extraction rules and
freeze ports, pins, pin order and outline against the base DEF. Slack in ps,
worst over both modes:

.. list-table::
   :header-rows: 1

   * - configuration
     - SS setup
     - FF hold
     - changed cells, swaps included, share of synthesized cells
     - run
   * - lanebank-eco
     - +38.5
     - +9.0
     - 0.25% (4 added, 23 resized, 4 moved; goal at most 6%)
     - whole run, SIGNOFF PASS, 29 checks
   * - deseg-eco
     - +24.2
     - +14.5
     - 0.33% (31 added, 68 resized, 22 moved)
     - bench, logic, timing and layout groups, 22 checks passed

The whole run of lanebank-eco also passed DRC (0 judged markers, 24,287 in
the rules that stock blocks break), LVS, gate-level simulation, coverage
(97.4% of lines, 95.7% of branches) and mutants (29 of 30, 20 of 20), with
IR drop 0.16% and power 27.4 mW. The top's ECO run had its decks, gate-level
simulation and levels check left to the clean ``make signoff``, and its power
and IR drop were run again with the whole lanebank-eco run beside them, since
the first run counted the partitions by their Liberty alone (12.7 mW).

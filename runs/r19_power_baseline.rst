r19 power baseline of release 1.0
=================================

Release 1.0's power, as the sign-off command measured it in run r18 on the
sustained workload at TT (``test=workload``, seed 2, 6,703.5 ns), was split by
kind of cell and by unit with ``flow/power/breakdown.py`` (``make
power-breakdown`` with ``POWER_RUNS`` set to run r18's sign-off folders). The
script reads the power check's per-instance table, its ``report.json`` and the
netlist that the check read, and stops unless every row is classified and the
parts add up to ``power_mw`` within 0.01 mW. All four configurations passed.
No layout was built for this run.

Partition
---------

.. list-table:: ``lanebank``, base (ECO'd in brackets), mW
   :header-rows: 1

   * - kind
     - cells
     - power
   * - SRAM macros, Liberty
     - 4
     - 11.316 (11.318)
   * - SRAM macros, fixed allowance of the limits, 3 mW each
     - 4
     - 12.000 (12.000)
   * - clock tree buffers
     - 246
     - 0.915 (0.923)
   * - clock gates
     - 55
     - 0.052 (0.053)
   * - registers
     - 4,522
     - 1.750 (1.751)
   * - repeaters
     - 4,659
     - 0.497 (0.506)
   * - combinational logic
     - 5,720
     - 0.801 (0.811)
   * - total, ``power_mw``
     -
     - 27.332 (27.361)

The cells take 4.016 mW (4.045 mW ECO'd). The fixed allowance appears only in
``power_mw`` and ``macro_power_mw``, never in the table. Each macro's Liberty
part is 2.83 mW, and 2.694 mW of it is internal power of the clock pin. The
macro's clock group charges 1.345 pJ on each rising and each falling edge,
without a condition on ``ce_in``, so an idle cycle costs as much as an access.
On the workload each SRAM's ``ce_in`` is high in 11.78% of the cycles (the
power check's activity annotation, 0.117849 on all four macros).

The units other than the bank control take little: the lane's CRC 0.945 mW,
the bank queue 0.460 mW, the lane's filler stage 0.344 mW, and the clock tree
0.915 mW. Of the partition's 4,522 flip-flops, 392 use an enable multiplexer,
351 of them in ``u_bank_queue``, and none of those is behind a clock gate.

Top
---

.. list-table:: ``deseg``, base (ECO'd in brackets), mW
   :header-rows: 1

   * - kind
     - cells
     - power
   * - eight partitions, each at its own sign-off figure
     - 8
     - 218.655 (218.885)
   * - clock tree buffers
     - 684
     - 2.477 (2.508)
   * - clock gates
     - 231
     - 0.200 (0.201)
   * - registers
     - 14,701
     - 3.400 (3.402)
   * - repeaters
     - 26,685
     - 5.428 (5.591)
   * - combinational logic
     - 17,247
     - 0.957 (0.974)
   * - total, ``power_mw``
     -
     - 231.118 (231.561)

The top's own cells take 12.463 mW (12.676 mW ECO'd). By unit they are the
crossbar 2.67 mW, the read-out 2.31 mW, the tracker 1.16 mW and the clock
tree 2.48 mW, and 3.34 mW of repeaters on the decoder-stream wires count
with the partitions that they feed. 1,165 of the top's flip-flops use an
enable multiplexer on the free clock: 590 in the tracker, 233 in the
read-out, 220 in the crossbar, 117 in the AXI block and 5 in the reset
control.

Findings
--------

The macros' model sets the partition's figure: 85% of it is the SRAMs, and
half of that is the fixed allowance, which no design change moves. What a
design change can remove is the clock-pin charge of idle cycles, about
2.69 x (1 - 0.118) = 2.37 mW a macro, 9.5 mW a partition and 76 mW at the top,
all of it resting on the macro's model, so an estimate. The cells' own part
is 4.0 mW a partition and 12.5 mW at the top, of which the enable-multiplexer
registers and the repeaters are the parts that a change can reach. These
figures set the changes of release 1.1 (the plan, section Power).

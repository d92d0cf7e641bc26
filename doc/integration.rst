Henfield-DESEG integration notes
================================

Henfield-DESEG is delivered as one hardened block, ``deseg``, which holds
eight hardened partitions ``lanebank`` and 32 SRAMs ``fakeram_256x64``. The
modem's top places ``deseg`` as a macro and connects it to the eight LDPC
decoder cores, the descriptor source, the status sink, the downlink data mover
and the AXI4-Lite interconnect. What is seen at the ports is specified in the
document "Henfield-DESEG interface". These notes give what the modem's top must
provide and what it can rely on.

Views
-----

``make`` builds every view from the repository. The block comes in three
versions. The base-closure design is built on the installed kit. The ECO'd
design is the base design after the kit-update ECO, signed off on the updated
kit. The metal-ECO'd top is the ECO'd top with one functional change made in
metal and vias alone (section Read-out and status while not valid), and is
the version to integrate once the modem's top moves to the updated kit. Its
partitions are the ECO'd ones, unchanged. Both ECOs keep the base layers of
the block that holds them, its pins, outline and clock tree, so a modem top
that was laid out on the ECO'd design's abstract takes the metal-ECO'd one
without change.

.. list-table::
   :header-rows: 1

   * - view
     - base closure
     - ECO'd design
     - metal-ECO'd top
   * - layout, partitions merged in
     - ``build/deseg/final/final.gds``
     - ``build/eco/deseg/final/final.gds``
     - ``build/metal-eco/deseg/final/final.gds``
   * - abstract
     - ``build/deseg/views/deseg.lef``
     - ``build/eco/deseg/views/deseg.lef``
     - ``build/metal-eco/deseg/views/deseg.lef``
   * - timing models at SS, TT and FF
     - ``build/deseg/views/deseg_CORNER.lib``
     - ``build/eco/deseg/views/deseg_CORNER.lib``
     - ``build/metal-eco/deseg/views/deseg_CORNER.lib``
   * - netlist
     - ``build/deseg/final/deseg.v``
     - ``build/eco/deseg/final/deseg.v``
     - ``build/metal-eco/deseg/final/deseg.v``
   * - parasitics per corner
     - ``build/deseg/final/deseg_CORNER.spef``
     - ``build/eco/deseg/final/deseg_CORNER.spef``
     - ``build/metal-eco/deseg/final/deseg_CORNER.spef``
   * - constraints per mode
     - ``constraints/deseg.func.sdc``, ``constraints/deseg.shift.sdc``
     - the same files
     - the same files, and ``build/metal-eco/deseg/final/deseg.sdc`` as the
       layout was timed

The partition's own views sit beside them under ``build/lanebank`` and
``build/eco/lanebank``. Flat timing of the modem's top needs the top's and
the partitions' netlists and parasitics, since the top's timing model hides
the partitions. Each timing model was written in a session of its own, from
the functional constraints without driving cells, so a model's clock-to-output
and hold arcs hold the figures of its own corner only. The partition's views
also hold ``lanebank_clock.txt``, the mean clock latency of its flip-flops at
SS (late, with OCV), which the top's clock tree aims at. The SRAM has no layout
in the kit and stays a black box with its LEF pins in every GDS.

The abstract has its signal pins on M4, M6 and M7 along the west, east and
north edges, and its supply pins on M9. It blocks every layer from M1 to M9
over the whole block, so the modem's top routes nothing across it and joins
its supply only at the M9 pins, as described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - requirement at the block's port
   * - ``clk``
     - 1.0 ns
     - the reference
   * - ``axi_clk``
     - 2.0 ns
     - divided by two from ``clk`` outside the block; every rising edge lies
       within 40 ps, early or late, of a rising edge of ``clk``

The two clocks are synchronous and timed together, so the phase of
``axi_clk`` is part of the interface. Sign-off applies the 40 ps window as
source latency of ``axi_clk`` besides the clock uncertainty (setup 30 ps,
hold 8 ps). A wider window or an ``axi_clk`` that is not in phase with
``clk`` breaks the timing between the two domains, which neither the block
nor its sign-off can detect. In scan shift both clocks run at 100 MHz in
phase.

The block's clock trees start at its ports. Its port budgets count from the
mean clock arrival at the registers behind the ports, so the modem's top
balances its own tree against that arrival as the timing models state it.

Reset and lane enable
---------------------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and synchronous to
their clocks. Each is registered at the block's port, and each must be held
low for at least one cycle of its clock. Inside the block the core reset is
stretched to at least 16 ``clk`` cycles. The interface document gives, cycle
by cycle, what every port does from the edge that samples a reset low until
the reset has left the last pipeline stage in the partitions.

A start-up sequence for software:

#. Assert both resets, release ``axi_rst_n``, then release ``rst_n``.
#. Wait until ``desc_ready`` is high, which happens only once every partition
   has left reset.
#. Make sure that the decoder cores hold no code block of a transport block
   that was in flight before the reset, then set CTRL.LANE_EN for the lanes in
   use. Until its bit is set, a lane takes every beat and drops it.
#. Send descriptors.

After a core reset alone the same sequence applies from step 2, because the
core reset clears CTRL. An AXI reset alone leaves the core, its lanes and
CTRL running.

Port budgets
------------

Each budget is the delay outside the block, counted from the ``clk`` edge at
the registers behind the port, at SS with 5% OCV. The modem's top must meet
the outside share, and the block meets the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - inside the block
   * - decoder streams, in and ``dec_ready`` out
     - 650 ps
     - 350 ps less uncertainty, no register at the top
   * - read-out
     - 450 ps
     - 550 ps less uncertainty
   * - descriptor and status
     - 400 ps
     - 600 ps less uncertainty
   * - AXI4-Lite (``axi_clk``)
     - 1.0 ns
     - 1.0 ns less uncertainty
   * - scan, shift mode
     - 4.0 ns
     - the rest of the 10 ns cycle

Minimum delays outside the block are 0 ps at every port. Inputs are timed
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load.

The 1.1 GHz speed grade
-----------------------

The block also runs at 1.1 GHz at the same corner, in the functional mode
``func1100``. The same layout and views serve both grades, and the
functional constraints take the period from ``CLK_PERIOD_PS`` (1000 for
``func``, 909 for ``func1100``). Read them with that variable set, for
example in OpenSTA::

   set ::env(CLK_PERIOD_PS) 909
   read_sdc constraints/deseg.func.sdc

.. list-table::
   :header-rows: 1

   * - clock or interface
     - func
     - func1100
   * - ``clk`` period
     - 1,000 ps
     - 909 ps
   * - ``axi_clk`` period, divided by two and in phase
     - 2,000 ps
     - 1,818 ps
   * - decoder streams, outside the block
     - 650 ps
     - 591 ps
   * - read-out, outside the block
     - 450 ps
     - 410 ps
   * - descriptor and status, outside the block
     - 400 ps
     - 364 ps
   * - AXI4-Lite, outside the block
     - 1,000 ps
     - 909 ps
   * - other functional ports, outside the block
     - 500 ps
     - 455 ps

Each budget of ``func1100`` is its share of the period in ``func``, rounded
up to the whole picosecond, because the decoder cores, the data mover and
the register master run at the same grade. The 40 ps window of ``axi_clk``
against ``clk``, the uncertainty, the minimum delays, drivers and loads and
the scan mode are those of ``func``. The timing models state a least period
at their clock pins from the register paths that they hide, which a modem top
timed at 909 ps checks.

The decoder channel
-------------------

The decoder streams are not registered at the top. Each runs from its
west-edge port straight to its partition's pins, and ``dec_ready`` runs back
the same way, so the 350 ps inside the block are shared by the top's wire and
the partition. The partition takes its inputs 810 ps into the cycle, which
leaves the top's wire 160 ps. Lanes 3 and 7 have the longest wires, about
270 µm across the spine on M6. The decoder cluster sits across the die, and
the 650 ps outside the block cover its whole channel, since that channel has
no room for retiming registers.

Power
-----

The block's supply is ``VDD`` and ``VSS`` at 0.63 V (SS). It carries a mesh
on M8 (horizontal) and M9 (vertical), straps about 2 µm wide at a VDD-VSS
pair pitch of about 6 µm, dropped by via stacks to the partitions' M6 straps.
The mesh assumes the modem's bump array at a 40 µm pitch, VDD and VSS bumps
alternating, with each bump reaching the M9 straps under it. The feed points
used in sign-off are listed in ``signoff/deseg.bumps.toml``, which is made
from the layout by ``flow/deseg/bumps.tcl``.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 0.8% inside a partition and 2.2% from the bumps to the
partitions' pins and the top's cells. Each SRAM counts as 3 mW. The
partition's drop is 0.11% and the top's 0.63% from the bump feed points
(run r31).

The power on the bench's sustained workload at TT, as the sign-off command
measures it, is given below for the modem's power budget. Every figure that
holds the SRAMs is an estimate, because the macro's power comes from its
single-corner model and from a fixed allowance of 3 mW per macro that the
limits add for the IR-drop analysis. The cells' own power is not an
estimate in that sense.

.. list-table:: Power on the workload at TT, release 1.1 (run r23), mW
   :header-rows: 1

   * - part
     - partition, base
     - partition, ECO'd
     - top, base
     - top, ECO'd
   * - SRAM allowance, 4 x 3 mW a partition
     - 12.00
     - 12.00
     - 96.00
     - 96.00
   * - SRAM Liberty power
     - 1.82
     - 1.82
     - 14.53
     - 14.54
   * - partitions' cells
     - 3.45
     - 3.48
     - 27.59
     - 27.82
   * - top's own cells
     -
     -
     - 11.51
     - 11.70
   * - total, ``power_mw``
     - 17.26
     - 17.29
     - 149.63
     - 150.05

Release 1.0 gave 27.33 mW a partition (23.32 mW of SRAMs, 4.02 mW of cells)
and 231.12 mW at the top (12.46 mW of the top's own cells). Release 1.1
clocks each SRAM only in the cycles in which it is used, which takes most of
the macro model's clock-pin charge away; that part of the saving is an
estimate, since a compiled SRAM's model would charge an idle clock edge far
less. The rest comes from clock-gated registers. The release's goals are
20.1 mW a partition and 173.3 mW at the top, base and ECO'd.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops
     - clock
   * - 0 to 15, two per partition
     - 2,268 on chain 2i and 2,269 on chain 2i + 1 of partition i
     - ``clk``
   * - 16
     - 14,653, the top's ``clk`` flip-flops
     - ``clk``
   * - 17
     - 92, the top's ``axi_clk`` flip-flops
     - ``axi_clk``

The lengths are those of the layouts of run r31, spare flip-flops included,
whose scan shift simulation passes through all 18 chains. ``scan_en`` high selects
shift in every scan flip-flop and opens every clock gate. It is timed in shift
mode with the scan ports' 4.0 ns budget, for its switch between the last shift
edge and the capture edge. ``scan_in[i]`` and ``scan_out[i]`` are chain i, and ``scan_out``
repeats ``scan_in`` after as many ``clk`` cycles as the chain has flip-flops.
The chains are stitched in placement order, so the order of the flip-flops
in a chain changes with every layout.

Read-out after a reset
----------------------

A read-out packet that a core reset cuts ends without ``ro_last``. The data
mover must discard a packet that it has not seen end with ``ro_last`` when
``ro_valid`` next rises after a reset, and must not wait for the rest of it.
The transport block of a cut packet gets no status word, and its slot is
free after the reset.

Read-out and status while not valid
-----------------------------------

In the base and ECO'd designs, ``sts_data`` and the read-out fields keep
their last values while their valid is low, and are unknown after reset
until the first transfer. The metal-ECO'd top drives ``sts_data``,
``ro_last``, ``ro_tb`` and ``ro_bytes`` to zero in every cycle in which
their valid is low, from the first cycle after either reset on, so a
monitor or a data mover that samples these fields outside a transfer sees
zero instead of a stale word. ``ro_data`` is unchanged and stays
unspecified while ``ro_valid`` is low. Transfers, their timing and every
other port are the same in all three versions. Each changed output passes
one more gate, a spare AND of its port-side cluster, which the metal-ECO'd
top's timing models include (the plan, section Output budgets).

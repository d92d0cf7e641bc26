r21 top with gated register groups
==================================

Cause: run r19 found 1,165 of the top's registers loading through enable
multiplexers on the free clock. Every group of at least 8 bits that shares
one load enable now has its own clock gate (the plan, section Power): 516
registers behind 31 new gates in the read-out, the tracker, the arbiters, the
AXI slave and the register block. The top was rebuilt from synthesis on the
partition of run r20.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r18)
     - r21
   * - synthesized instances
     - 36,664
     - 36,252
   * - clock gates
     - 231
     - 262
   * - flip-flops with an enable multiplexer
     - 1,165
     - 651
   * - flow timing, setup SS / hold FF (ps), clock tree
     - +3.2 / +10.0
     - +6.6 / +10.0
   * - flow timing, global route
     - -21.4 / -36.2
     - -5.1 / -40.0
   * - flow timing, global route repaired
     - +30.2 / +10.5
     - +39.4 / +7.2
   * - flow timing, routed and final
     - +56.5 / +16.0
     - +64.5 / +13.9
   * - ``axi_clk`` delay chain
     - 13 buffers
     - 9 buffers, 8.1 ps ahead of the ``clk`` registers' mean

A sign-off trial of the top rebuilt on the r20 partition, before its own RTL
change, failed the port-buffer check: timing repair had removed
``sts_ready``'s input buffer as of no use, which left the port on an AND
gate::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sts_ready

Placement now holds the nets of the data inputs, so each keeps its buffer.
A first try that held the outputs' nets too stopped the route stage, whose
hold delays on the AXI outputs reconnect those nets (``ODB-0372``), so the
outputs are left free.

The chain of buffers that brings ``axi_clk`` in step with ``clk`` now stops
on a mean arrival that the script computes itself over each clock's
flip-flops, where it used a command that OpenROAD does not have. On this
layout the chain has 9 buffers and ends 8.1 ps ahead of the ``clk``
registers' mean, within half a buffer delay.

The floorplan log gives the channel width that review finding PR13 asked
for::

   floorplan: die 354.618 x 374.760 um, partition 74.628 x 132.840 um, channel 11.772 um

Flat timing across both levels (``make flat-timing``): SS setup +47.2 ps, SS
hold +32.5 ps, FF hold +9.5 ps, against the base margins of 34.4 and 6.4 ps.
Scan shift passes through all 18 chains (50,877 flip-flops). The kit-update
ECO on this base swapped 76 banned instances with 23 added cells and changed
109 others (0.19%); its flow timing is +22.4 ps setup and +14.2 ps hold.

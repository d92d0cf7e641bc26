r10 top clock tree and first route
==================================

The top was taken through its clock tree and routing for the first time, on
the views of the partition routed in r08. Slack is in ps, from the flow's own
reports (``build/deseg/cts/*.txt``, ``build/deseg/route/*.txt``).

Clock tree
----------

The tree builder balanced the ``clk`` tree against the partitions' own
insertion delay, which their models give (about 175 ps at SS), so the top's
registers came out at up to 380 ps, while the 90 ``axi_clk`` registers got a
two-level tree of 121 ps::

    CTS-0901  Latency 186.2 - 380.0 ps, skew 193.8 ps ... (clk)
    CTS-0901  Latency 120.7 - 121.6 ps, skew 0.9 ps ...   (axi_clk)

Every path between the two domains then lost about 260 ps. The worst ran
from ``rst_n`` (budget taken at the ``clk`` mean arrival of 378.6 ps) to
``u_axil_regs.u_slave.read_failed`` (captured at 71 ps), at -164.9 ps.

Fix: ``flow/deseg/cts.tcl`` inserts a chain of the tree's SLVT buffers behind
the ``axi_clk`` port until the mean arrival of its registers is within half a
buffer of that of ``clk``. Eleven buffers gave 347.0 against 354.3 ps. The
remaining misses were all decoder inputs of lanes 3 and 7.

First route
-----------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS (FF)
   * - tree, stock balance
     - -164.9
     - -22,658
     - +10.0
   * - tree, axi_clk chain
     - -77.4
     - -17,307
     - +10.0
   * - global route
     - -102.4
     - -15,237
     - -38.4
   * - global route, repaired
     - -65.6
     - -4,364
     - +10.9
   * - detailed route, extracted
     - -31.1
     - -2,159
     - -8.4

Global routing had no overflow (tightest gcell 106%) and detailed routing
left no marker. The routed decoder wire of ``dec_data[475]`` to lane 7 takes
157 ps through five buffers, the plan's M6 figure, but the partition's view
left the top only about 130 ps: its setup at the decoder pins was -7.5 ps
against the pin's clock, because the partition padded its decoder inputs
for hold (about 100 ps of RVT buffers at SS, r08). The decision that
followed is in r11. The FF hold miss is at ``s_axi_awaddr[2]``, where the
80 ps port skew of ``axi_clk`` meets a long unbuffered port wire.

Not checked in this run: sign-off, flat timing, the GDS.

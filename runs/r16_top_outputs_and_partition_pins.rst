r16 top: AXI output hold and the partitions' clock pins
=======================================================

Run r15 left the base two figures short of its targets. Sign-off read the
top's FF hold at +6.1 ps (``s_axi_rdata[15]``, an output), against the 6.6 ps
margin of run r13, and flat port-register skew was 31.1 ps against 30 ps.
Both are fixed in the top's layout scripts. The partition and the RTL are
unchanged, so only the top was taken again from its floorplan (the stage
stamps hash every script of the level) to its views.

AXI output hold
---------------

Sign-off times an output against the clock pin of the register nearest the
mean arrival, with the 80 ps skew window of ``axi_clk`` as source latency on
both sides and no common-path credit::

   -0.0400   -0.0400   clock source latency
    0.1853 ^ u_axil_regs.u_slave.s_axi_rdata[15]$_DFFE_PP_/CLK
    0.2790   data arrival time
    0.0400    0.0400   clock source latency
    0.2649 ^ u_axil_regs.u_slave.s_axi_rdata[3]$_DFFE_PP_/CLK
    0.0000    0.2729   clock reconvergence pessimism
    0.0061   slack (MET)

The router's timer gives the same path 104.4 ps of reconvergence credit,
the window included, and read +82.5 ps, so its repair never saw the output.
The route stage now takes the window off each AXI output's hold, and where
less than 12 ps is left it moves the path's buffers and inverters to the
regular threshold (same footprint and pins) and, if that is not enough, puts
a regular BUFx2 in front of the port. This runs on the global routes and in
each round after detailed routing, and the rounds go on until 8 ps is left.

Partition clock pins
--------------------

The top's tree builder balances each partition by its model's late
clock-tree figure, and the chain ahead of each pin added a fixed half of the
model's spread (74.6 ps) in whole BUFx4 stages. Lane banks 2 and 6 were
rounded to two stages (44 ps) and the rest to one (26 to 27 ps), and the
builder itself left the pins 23 ps apart, so flat at SS the partitions'
decoder-port registers spread 356.8 to 397.9 ps while the tracker's and
read-out's port registers came at up to 406.6 ps. The chain now delays every
pin to one arrival at SS, and each of its buffers takes the threshold that
lands nearest that arrival.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - pin arrival aimed at
     - top setup SS, hold FF (flow)
     - AXI outputs, window taken off (flow)
     - flat setup SS, hold FF
     - flat port-register skew
   * - r15
     - half the spread after each pin's own arrival
     - +51.1, +15.8
     - +2.5
     - +39.5, +9.2
     - 31.1
   * - 1
     - the latest pin plus half the spread (281.9 ps)
     - +54.6, +15.7
     - +12.7
     - +33.2, +9.2
     - 19.1
   * - 2
     - the pins' mean plus half the spread (275.0 ps)
     - +56.5, +16.0
     - +12.2
     - +53.6, +9.2
     - 20.5

Run 1 met the skew but took the flat setup of the decoder inputs of lane
bank 5 below the 34.4 ps target: those paths carry three or four hold buffers,
and a later partition clock needs more hold delay at FF than it gives back in
setup at SS. Run 2 aimed at the pins' mean, which moved the partitions 7 ps
earlier on average, and met both. Its pins landed 272.6 to 285.2 ps at the
tree stage. Lane bank 2 stayed 10 ps late, since one stage left it short and
two of the fastest cells overshot.

Sign-off of run 2
-----------------

The top's logic, timing and layout groups (``signoff run signoff/deseg.toml
--record --only bench,logic,timing,layout``) passed every check. Slack in ps,
worst over both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +49.0
     - +44.2
   * - TT
     - +114.7
     - +28.3
   * - FF
     - +143.7
     - +13.0 (``s_axi_rdata[6]`` output)

The worst AXI output hold rose from +6.1 to +13.0 ps, and the top meets its
margins (32.8 ps setup, 6.6 ps hold). The own checks (``make flat-timing
targets``) gave flat timing PASS (+53.6 ps setup and +37.4 ps hold at SS,
+9.2 ps hold at FF) and all 11 targets, with port-register skew 20.5 ps at the
top and 15.7 ps in the partition. The partition's own figures are those of
run r15.

Not checked here
----------------

That run had a stale partition report beside it, so its power and IR drop
left out the partitions; both were run again with the partition's whole run
of r15 beside them. DRC, LVS and gate-level simulation of this layout were
not run here and come from the clean ``make signoff``.

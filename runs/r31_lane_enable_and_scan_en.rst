r31 lane enable per beat and scan_en timed: new layouts of both levels
======================================================================

Commit 82e6c73 changes the partition's RTL: ``lane_rx`` stores the lane's
LANE_EN bit with each beat as it is taken, and ``lane_strip`` decides a
block on the head's copy. Before it, ``lane_strip`` applied the bit when it
popped a block's first beat from the two-entry buffer, so a block that waited
there behind a short block's CRC power, or for its descriptor, was dropped
with no report once the bit fell, and its TB never completed. The locked
testbench's run ``test=registers,seed=8`` fails on the previous RTL ("BENCH
FAIL [2730] blocks taken by lane 5 before its LANE_EN bit was cleared:
traffic not finished after 2000 cycles") and passes on the new one, as do
the eleven other runs, in the four-state simulator.

Commit 2fad883 times ``scan_en`` in the shift mode of both levels, which the
case analysis had held at 1, and derives the top's repair budget of the
status outputs from the period. A change of the RTL needs new layouts of both
levels or an ECO; the layouts were rebuilt, and the kit-update and
metal-only ECOs were run again on the new base. No ECO script or patch
became unneeded.

Layouts
-------

Each layout was judged by the flow's own timing and by flat timing, whose
shift mode (commit fd2a947) times ``scan_en`` and the scan inputs from the
top's ports to the partitions' registers.

.. list-table:: Slack in ps, setup at SS in func1100 (909 ps), hold at FF
   :header-rows: 1

   * - layout
     - partition, flow
     - top, flow, base and ECO'd
     - flat func1100, base and ECO'd
     - flat shift hold FF, base
   * - commit 2fad883
     - +7.1
     - -10.1
     - -10.7
     - -19.7
   * - commit 1fb9046, ``scan_en`` hold repaired
     - +7.2
     - -1.3, -10.9
     - -5.7
     - +9.5
   * - commit 5793d25, clock pins landed
     - +7.2
     - +3.7, -0.6
     - +6.3, +1.5
     - +9.5

On the first layout, flat timing in shift mode found ``scan_en`` 19.7 ps
short of hold at FF at two spare flip-flops beside the read-out
(``spare_readout_flop_0`` and ``_1``), and the kit-update ECO'd partition's
own timing kept 1.0 ps on an SE end. The functional constraints hold
``scan_en`` at 0, so no stage repaired the hold of its ends; the routing
stages only repaired its slew with the port left free. Commit 1fb9046 repairs
hold there too, and gives the partition's functional constraints the
``scan_en`` delays with which the kit-update ECO frees it. The partition took
150 hold buffers.

The first two layouts missed ``func1100`` on every decoder input of lane 7:

.. code-block:: text

   dec_tb[30] (input port clocked by clk) -> u_lanebank7/u_lane_rx.g_entry[1].stored[9]
    403.5  403.5   clock network delay (propagated)
    591.0  994.5 v input external delay
   ...
    332.8 1241.8   clock network delay (propagated)     (capture)
   -10.7   slack (VIOLATED)

Flat timing counts a port's budget from the mean clock arrival at the port
registers, and 1,224 of its 1,296 ``clk`` port registers are the eight
partitions' decoder capture registers. On the first layout lane 7's arrived
at 383.2 ps at SS against a mean of 392.6 ps, and those of lanes 2, 5 and 6
at 397.0 to 399.7 ps. The top's tree delays each partition's clock pin to one
target by a chain of BUFx4 cells whose threshold is chosen, and on the second
layout the pins landed from 281.9 to 295.5 ps against 286.1 ps, lane 7's at
283.3 ps. Commit 5793d25 lets each chain buffer take drive 2
or 3 too; the pins then land from 284.5 to 288.0 ps, and lane 7 gains 12 ps
in flat timing. Delaying the capture registers alone, which the plan allows,
would gain nothing in flat timing, since they make most of the mean.

A fourth layout delayed the partition's two lane_rx entry gates by one
BUFx3 each, 21.2 ps at SS, to clock the decoder capture registers at the
middle of the partition's register arrivals, as the plan allows. The
clock-tree stage's first hold repair then padded every decoder input with an
RVT buffer (29 ps at SS) and sized its input buffer to RVT (38 ps), so the
partition's decoder inputs fell from +41 to +21 ps and flat timing in
``func1100`` to -31.8 ps. The change was not kept; the layouts of commit
5793d25 were rebuilt and are the ones signed off below.

The remaining margin is small: lane 7's decoder wire still crosses about 270
um with four repeaters, and its last segment, about 50 um from a BUFx12f,
reaches the partition's pin with 85 ps of slew, which makes the partition's
input buffer take 61.7 ps against 22.8 ps in the partition's own timing.

Sign-off
--------

The sign-off command ran on the layouts of commit 5793d25 with ``--record``
and without the release bars, one configuration at a time with its power in
``func1100`` beside it. ``deseg`` was run on a first build of those layouts
and the others on a second build from the same files, whose stages' figures
reported the same slack.

.. list-table:: Worst slack in ps, setup at SS, hold at FF
   :header-rows: 1

   * - configuration
     - func
     - func1100
     - hold
     - verdict
   * - ``lanebank``
     - +44.8
     - +12.8 (``dec_ready``)
     - +9.8
     - SIGNOFF PASS, 27 checks passed
   * - ``lanebank-eco``
     - +40.8
     - +8.8
     - +10.2
     - SIGNOFF PASS, 28 checks passed
   * - ``deseg``
     - +23.8
     - -8.2
     - +12.2
     - SIGNOFF FAIL, 28 passed, slack failed
   * - ``deseg-eco``
     - +15.4
     - -16.6
     - +13.4
     - SIGNOFF OPEN, 29 passed, slack open
   * - ``deseg-metal-eco``
     - +14.7
     - -17.3
     - +13.4
     - SIGNOFF FAIL, 29 passed, slack failed

.. code-block:: text

   fail setup/func1100/SS: -0.008157 ns (at least 0), dec_data[470] to u_lanebank7/dec_data[22]; 18 of 31746 endpoints miss, by 0.05326 ns in all
   fail setup/func1100/SS: -0.016648 ns (at least 0), dec_tb[31] to u_lanebank7/dec_tb[3]; 50 of 31746 endpoints miss, by 0.2838 ns in all
   fail setup/func1100/SS: -0.017348 ns (at least 0), dec_tb[31] to u_lanebank7/dec_tb[3]; 54 of 31746 endpoints miss, by 0.3193 ns in all

Every failing endpoint is a decoder input of lane 7. On ``dec_data[470]``
the router's timer reads +3.7 ps and the sign-off command -8.2 ps: the data
path is the same within 1.2 ps, but the sign-off's launch reference, the top
register nearest the mean clock arrival of the top's own registers, arrives
at 429.3 ps against 413.6 ps in the router's timer, while the partition's
clock pin gains only 5.5 ps. Flat timing counts the budget from all port
registers, most of them the partitions', and passes. The misses are listed
in ``signoff/pending``.

``lanebank-eco`` was first run beside ``deseg-eco`` with the same output
folder that ``deseg-eco`` reads the partition's report from, and emptied it:
``deseg-eco``'s power, IR-drop, levels and goals checks then failed for
want of that report. ``deseg-eco`` was run again after it, with its pending row in place, and
the own checks' targets and power breakdown of the ECO'd top were run again
on that report.

Other figures: power on the workload at TT in ``func`` 17.31 mW per
partition (17.34 mW after the kit update), 152.77 mW at the top with eight
partitions and 153.21 mW after the kit update and metal-ECO'd; in ``func1100`` 17.78 and 17.81 mW per
partition and 15.67, 15.89 and 15.89 mW for the tops' own cells; IR drop
0.11% and 0.63%; DRC 0 markers judged and LVS passed in every configuration
run; coverage 97.5% of lines and 95.7% of branches; mutants 29 of 30 at the
top (survivor 25) and 30 of 30 in the partition. The kit-update ECO changed
0.86% of the partition and 1.02% of the top, as the sign-off command counts.
The metal-only ECO used 28 spare ANDs and added, removed, resized and moved
no cell; at 909 ps the read-out keeps +106.6 ps or more after it (costs up
to 30.6 ps) and the status outputs +40.0 ps or more (costs up to 57.5 ps).
The records now count 33,529 timed endpoints in the partition and 110,923 at
the top, where run r30 counted 28,923 and 95,916, since the shift mode times
the SE pins, and one exception, the functional mode's case analysis.

Own checks
----------

``make signoff`` ran the own checks on the three layouts after the
sign-off runs. Scan shift passes through all 18 chains (51,041
flip-flops, 4,537 in a partition), the four-state reset check passes, flat
timing passes in every mode (table above), the targets that the sign-off
command does not measure pass 11 of 11 on each layout (SLVT 10.6% and 29.8%,
port-register skew 7.4 and 24.9 ps flat, IR drop of both levels added
0.74%), the kit-update ECO's own count passes, the mutant proofs pass, and
every self-test fails on its bad input but one: the flat-timing self-test
asks that halving the period take at least 400 ps from the worst setup
slack, and it took 392 ps (+38.3 to -353.9 ps), since the worst path before
the cut is not the worst after it. It stays as a listed miss.

No release run was made, and release 1.2 stays the signed-off block.

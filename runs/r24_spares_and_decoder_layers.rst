r24 spare cells and decoder-wire layers in a new base
=====================================================

Release 1.1's RTL, unchanged, was taken through a new base at both levels
with spare cells and a routing layer range on the top's long decoder wires
(``make THREADS=8 finish-lanebank views-lanebank finish-deseg views-deseg``,
each change judged at placement or global route first). Synthesis gave the
same netlists as run r23 (11,760 and 36,244 cells).

Spare cells
-----------

``flow/common/spares.tcl`` inserts the clusters after the first global
placement and fixes them on free sites. The partition's placement reports
140 spares in seven clusters and the top's 600 in 22 (``spares.txt`` of each
placement). The partition's equivalence with the RTL (``make
equiv-lanebank``) and its floorplan and scan checks passed with the spares
in: 4,536 scan stages, 14 of them spare flip-flops.

The partition's first sign-off timing run failed the slew limit on 37
``SE`` pins (0.3302 ns against 0.32 ns), fed by an inverter that the
repair had put into the ``scan_en`` tree, which the spare flip-flops had
grown. The functional constraints hold ``scan_en`` constant, so that tree
got no slew repair; the partition's routing stage now repairs it with the
port left free, as the top's does. Sign-off timing then passed at +40.0 ps
setup and +8.9 ps hold.

Decoder wires
-------------

The decoder wires of the top were traced from the ports through their
repeaters to the partition pins (1,738 nets at placement) and given M5 to
M7 with the router's per-net layer setting, through the project's layout
hook. The attempts, in order, with the top's flow timing at SS (ps):

.. list-table::
   :header-rows: 1

   * - attempt
     - cause found
     - result
   * - M5 to M7 on the decoder wires alone
     - repair had left the input buffers of the eastern lanes up to 230 um
       east of their pins, so the held port net ran unbuffered; 171 ps of
       slew at lane 7's first repeater
     - routed -3.1 (lane 7)
   * - input buffers moved to their pins and held
     - the wires of lane 7 took M6 but detoured over M7 with 126, 92 and 44
       vias on three segments; global route left 3,722 overflowing M6 edges,
       because the spine's other long nets shared M6
     - routed -1.1 (lane 7)
   * - the spine's other long nets kept to M2 to M5
     - M6 left to the decoder wires, 74 to 48 vias a segment
     - routed +24.1, sign-off +29.8 (lane 7), flat +32.2 (``sts_data[4]``)
   * - twice the width and spacing on lanes 3 and 7 (a non-default rule)
     - global route read the wide nets as slower (-29.3 after repair), and
       the detailed routes were no faster
     - routed +12.7; dropped
   * - partition's ``scan_en`` repair, same top scripts
     - new partition views
     - routed +33.9, sign-off +27.9 (lane 7), flat +25.8 (``sts_data[12]``)

The routed layers of lanes 3 and 7 (``make decoder-layers``, from the
routed database) were then::

   lane 3: 315 nets, 26100 um, M2 0.1%, M3 0.1%, M4 0.2%, M5 2.4%, M6 81.7%, M7 15.6%, 12227 vias
   lane 7: 353 nets, 26279 um, M2 0.1%, M3 0.1%, M4 0.2%, M5 2.0%, M6 81.2%, M7 16.4%, 14635 vias

M7 carries the runs between the spine's middle and the partitions' pin edges.

Kit-update ECO and the first metal-only run
-------------------------------------------

On that base the kit-update ECO kept the range: the layers of lanes 3 and 7
were 81.6% and 80.2% M6 afterwards, and flat timing gave lanes 3 and 7 +58.5
and +23.5 ps at their inputs and +56.6 and +26.3 ps at ``dec_ready``, against
+4.2 ps in release 1.1. The worst flat path was ``sts_data[12]`` at +8.4 ps.

The first metal-only run on it built the change from 28 spare ANDs and two
spare buffers, with no cell added, removed, moved or resized. But it cut the
read-out fields at their last buffers, near the east edge, and took four of
the gates from the read-out cluster, which stood at its registers' centre
90 um back, so ``ro_tb`` fell to -19 to -24 ps in the stage's timing. The
port-side clusters now stand where their outputs leave the rows for the
pins, by the cut. The status outputs, which the metal-only fix also
lengthens, were the flat worst; flat timing counts their budget from the
mean clock arrival at all registers, the partitions' included, so the
top's routing now repairs them against a 60 ps shorter budget on the global
routes.

Those two changes first gave +15.0 ps routed, and flat +3.8 ps on lane 4's
inputs, whose hold delays cost setup at SS: each extracted round repaired
hold again. With the status margin kept to the global routes, the routed
figure was +16.5 ps, still on the hold-padded inputs of lanes 0 and 4. The
top's hold repair then took SLVT buffers in place of RVT ones, which lose
less from FF to SS.

With SLVT hold buffers the top routed at +41.7 ps setup at SS and +16.3 ps
hold at FF in the flow's own timing. The sign-off command's timing group
(``--only timing``) then gave:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - base margin
   * - ``lanebank``
     - +40.0
     - +8.9
     - 25.0 and 5.3, met
   * - ``deseg``
     - +43.6 (``dec_data[469]`` into lane 7)
     - +15.8
     - 32.8 and 6.6, met
   * - flat timing (``make decoder-lanes``), SS
     - +27.4 (``dec_data[469]`` into lane 7's ``lane_rx``)
     - +33.9 at SS
     - 34.4, missed by 7.0 ps

The flat figure reads lane 7's input against the partition's own
``lane_rx`` register, which its tree clocks early among the partition's
registers; the partition's timing model reads the same path 16 ps better.
Flat timing of lanes 3 and 7 on this base: inputs +45.7 and +27.4 ps,
``dec_ready`` +70.1 and +57.4 ps. The routed layers of those lanes were 81%
and 78% M6.

What did not close: the flat base margin of 34.4 ps (+27.4 ps). Clocking
the partitions' pins 10 ps later, which would give lane 7's inputs that
much, was tried on a copy; the top's own route then fell to +14 ps on
``dec_ready[7]``, which carries the same 10 ps the other way, and it was
dropped.

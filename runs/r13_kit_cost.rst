r13 cost of the kit update on the routed base
=============================================

The kit update's derivation was corrected and given the extraction rules,
and the routed base layouts of run r12 were timed on the derived rules to
measure what the higher wire capacitance alone costs, before any ECO.
Nothing in the design or in the base layouts changed.

Derivation
----------

The earlier rule banned an AOI or OAI cell only for an input group of three,
so AOI211, AOI221, AOI222, their OAI twins and the compound gates A2O1A1I,
A2O1A1O1I and O2A1O1I stayed allowed, although each has three transistors
in series in one of its networks. Its flip-flop pattern took no digit in the
name, which let the drive-1 LVT and SLVT cells DFFHQNV2Xx1, DFFHQNV4Xx1 and
DFFHQNH2V2Xx1 through. The derivation now counts the stack in both networks
from the cell name and bans 144 cells, 54 more than before (plan, section
Kit update). It also rewrites the kit's extraction rules::

    kit update: 144 cells banned
    kit update: wire capacitance of set_wire_rc times 1.0599
    kit update: M1 capacitance times 1.08 in 14 tables
    ...
    kit update: M7 capacitance times 1.05 in 24 tables

``make kit-eco-selftest`` shows it stopping on an empty library folder, on
cells without an AOI, on a table row of three numbers and on rules without an
M5 table.

The base layouts hold 30 banned instances in the partition (24 drive-1 LVT
and SLVT scan flip-flops, 6 AOI211x1) and 53 in the top (18 and 35), which
the ECO will swap. They are not swapped here.

Measurement
-----------

Both final databases were extracted with the derived rules as the finishing
stage extracts them, one SPEF per corner (``build/kit-cost/``). Extracting
the partition that way with the kit's own rules gave every net the same total
capacitance as its base SPEF, so the method adds no change of its own. The
partition's timing views were written from the new parasitics, one session a
corner, from the functional constraints without driving cells. The sign-off
command timed both levels with ``--only timing``: ``lanebank-eco`` and
``deseg-eco`` with ``-D root=build/kit-cost``, which reads the base
databases linked there, the derived rules at every corner and the new
partition views, and ``lanebank`` and ``deseg`` on the same databases for the
figures before. The base runs gave r12's slack again. Flat timing ran as the
own check runs it, with the decoder streams of lanes 3 and 7 and the slack of
every endpoint reported beside it.

Wire capacitance rose by 6.46% in the partition (17.09 to 18.20 pF) and by
6.06% at the top (125.48 to 133.08 pF), as the sign-off command extracted
it. Single nets rose by 5.0% to 8.0%. Slack in ps, before and after:

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - lanebank, func
     - +45.9, +43.8
     - +33.1, +33.2
     - +104.5, +104.5
     - +9.2, +9.5
   * - lanebank, shift
     - +4,586.1, +4,582.8
     - +33.1, +33.2
     - +4,776.8, +4,775.0
     - +9.2, +9.5
   * - deseg, func
     - +4.6, -2.4
     - +43.9, +43.8
     - +141.5, +136.8
     - +14.1, +14.2
   * - deseg, shift
     - +5,485.3, +5,476.4
     - +43.9, +43.8
     - +5,688.9, +5,685.2
     - +14.1, +14.2
   * - flat, func
     - +4.3, -3.0
     - +33.7, +33.8
     - not timed
     - +9.5, +9.6

The sign-off figures count output paths too, so the partition's FF setup
reads +104.5 ps (``dec_ready``) where r12's table gave its register paths'
+108.1 ps. The only failing endpoint is the top's known worst path::

    FAIL  slack        35 of 36 items passed, 895 s
            fail setup/func/SS: -0.002441 ns (at least 0), rst_n to
            u_axil_regs.u_slave.s_axi_rdata[18]$_DFFE_PP_/D; 1 of 31151
            endpoints miss, by 0.002441 ns in all
    SIGNOFF FAIL deseg-eco (not signed off): 7 passed; failed: slack; ...

    flat timing SS setup: worst slack -3.0 ps, total -3.0 ps FAIL
    flat timing FF hold: worst slack 9.6 ps, total 0.0 ps PASS

The partition passes every check of the timing group on the derived rules
(``SIGNOFF PARTIAL lanebank-eco``, 8 passed).

Where the loss falls
--------------------

Each endpoint's worst slack was compared before and after. Paths with long
wires lose most, and today they have slack to spare.

* In the partition, bank control's register paths lose up to 13.6 ps (3.3 ps
  on average over 3,901 endpoints), the lane CRC's up to 10.6 ps, and bank
  control's paths into the SRAMs the most on average, 6.6 ps. The worst path,
  an adder chain of short wires from the lane strip to the realigner, loses
  2.0 ps.
* At the top, the wires between the partitions and the top's units lose
  most: partition pins to the read-out up to 22.8 ps (11.9 ps on average),
  the crossbar to partition pins 21.3 ps, the TB tracker to partition pins
  19.5 ps, each with at least 150 ps left. The worst path, ``rst_n`` into
  the AXI domain, loses 7.0 ps.
* Flat, the read-out response buffers of bank 4 lose 24.4 ps (169.1 to
  144.7 ps), the partitions' bank control endpoints up to 22.5 ps and the
  crossbar's 20.9 ps. Of the endpoints with less than 60 ps of base slack,
  none loses more than 7.3 ps.
* Hold changes by less than 1.6 ps anywhere (the AXI registers at the top),
  and the worst hold slack rises slightly at both levels.

The eastern decoder streams, flat, in ps before and after. The top's share
runs from the port, after its driving cell, to the first cell input inside
the partition. Its longest over the lane's pins stays within the 160 ps that
the partition's 810 ps input budget leaves the top.

.. list-table::
   :header-rows: 1

   * - lane
     - inputs, SS setup
     - ``dec_ready``, SS setup
     - inputs, FF hold
     - ``dec_ready``, FF hold
     - top's longest share at SS
   * - 3
     - +38.9, +33.1
     - +57.7, +53.8
     - +49.4, +51.7
     - +91.8, +93.9
     - 153.8, 158.2
   * - 7
     - +46.9, +41.0
     - +64.9, +61.6
     - +48.7, +50.8
     - +102.2, +104.1
     - 145.3, 149.0

Base margin targets
-------------------

At SS the setup slack of each level and of flat timing must be at least the
measured loss plus 10 ps and never below 25 ps, and at FF the hold slack at
least the measured loss plus 5 ps. The loss taken is the larger of the worst
slack's drop and the largest loss of any endpoint at that corner in either
mode, since the path that is worst after another closure need not be today's
worst. In ps:

.. list-table::
   :header-rows: 1

   * - target
     - drop of the worst slack
     - largest endpoint loss
     - target
     - base slack (r12)
   * - lanebank, SS setup
     - 2.0
     - 13.6
     - 25.0
     - +45.9, met
   * - lanebank, FF hold
     - -0.2
     - 0.3
     - 5.3
     - +9.2, met
   * - deseg, SS setup
     - 7.0
     - 22.8
     - 32.8
     - +4.6, short by 28.2
   * - deseg, FF hold
     - -0.1
     - 1.6
     - 6.6
     - +14.1, met
   * - flat, SS setup
     - 7.3
     - 24.4
     - 34.4
     - +4.3, short by 30.1
   * - flat, FF hold
     - -0.1
     - 1.4
     - 6.4
     - +9.5, met

Taken on the worst slack's drop alone, every setup target would be the 25 ps
floor. The plan's estimate of about 25 ps is close to the loss of the top's
long wires (22.8 ps and 24.4 ps flat) and above any loss in the partition
(13.6 ps). The partition has its margin, and the top's setup is short of it
on either reading, by 20.4 ps to 30.1 ps.

Not checked
-----------

* Only the wire capacitance was changed. The banned cells were not swapped and
  nothing was rerouted, so the stage that a split AOI211 adds and the swapped
  flip-flops' timing are not in these figures.
* Typical-corner slack was timed by the sign-off command but is not compared
  here. Flat timing covers the functional mode only, as the own check does.
* The endpoint comparison sees each endpoint's worst path before and after,
  not the other paths into it.
* The views and flat timing take the finishing stage's extraction, without the
  via resistances that the sign-off command sets, as the base did.
* The ``[frozen]`` tables of the two new configurations were only validated,
  since no ECO database exists yet.
* The don't-use list names the kit's SRAM-flavour cells and the flip-flops of
  its separate DFFHQNV2X, DFFHQNV4X and DFFHQNH2V2X libraries, which the
  project does not load, so each layout session warns once for each of those
  names.

Reproduction
------------

``make kit-cost`` builds all of the above from the base databases, which it
stamps and never rebuilds, and prints the tables with the margin targets
(``flow/kit/cost.py``). It was run once from empty ``build/kit-cost``,
``build/signoff-kitbase`` and ``build/signoff-kitcost`` folders with 4
threads (102 minutes). Its four sign-off runs gave the figures above to the
last digit, every endpoint's slack included. Its flat timing did not, because
the base databases were rebuilt from later commits while it ran: the flat
sessions read the new netlists against parasitics extracted from the r12
databases and left 31,652 loaded nets without parasitics. The flat figures
above come from the first pass, which ran the same targets one at a time on
the r12 files, and whose base figures equal the own check's in r12 (+4.3,
+33.7 and +9.5 ps). The summary
now refuses such a run. It fails on a flat summary with nets left without
parasitics and on any base file that differs from the stamp taken when the
measurement started, and both were seen to fail on that run::

    kit cost: build/deseg/final/final.odb changed since build/kit-cost/deseg/inputs.sha was written FAIL
    kit cost: build/kit-cost/flat/deseg.SS.txt: 31652 loaded nets without parasitics FAIL
    KIT COST FAIL

The figures describe the r12 layouts only. The layouts rebuilt after the RTL
changes that followed the freeze have not been measured.

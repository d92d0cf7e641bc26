r22 kit-update ECO on the new base, and the sign-off records
============================================================

The kit-update ECO ran again on the layouts of runs r20 and r21 (``make
THREADS=4 eco eco-check``), and the sign-off command recorded the figures of
all four configurations in ``runs/signoff.csv`` for the release run's record
check.

ECO
---

.. list-table::
   :header-rows: 1

   * - level
     - banned instances swapped
     - added cells
     - other changes
     - flow timing, setup SS / hold FF (ps)
   * - ``lanebank``
     - 47
     - 8
     - 0 of 14,692 (0.00%)
     - +21.1 / +9.5
   * - ``deseg``
     - 76
     - 23
     - 109 of 56,269 (0.19%): 31 hold buffers added, 78 resized
     - +22.4 / +14.2

No banned instance is left at either level (``ECO CHANGES PASS``).

Records
-------

``deseg`` was judged in a whole run with ``--record``. Every check passed
but ``levels``, which refused the partition's report of run r20, because
that report failed its record check and the top's RTL had changed since::

   PASS  mutants      2 of 2 items passed, 3202 s
   PASS  drc          3 of 3 items passed, 4249 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lanebank: build/signoff/lanebank/report.json says FAIL, but changed since: rtl/axil_regs.sv, ...
   figures: ... synth_cells=36244 ... power_mw=149.63 ... setup_slack_ns=0.059097 hold_slack_ns=0.012543

``lanebank`` (its whole run is that of run r20), ``lanebank-eco`` and
``deseg-eco`` were recorded with ``--only`` on the checks that give the
recorded figures (bench, size, placement, routing, slack, exceptions,
power, frozen, goals). All of those passed.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS / hold FF (ps)
     - ``power_mw``, estimate
     - ``eco_changed_pct``
   * - ``lanebank``
     - +42.3 / +9.4
     - 17.265
     - n/a
   * - ``deseg``
     - +59.1 / +12.5
     - 149.627
     - n/a
   * - ``lanebank-eco``
     - +37.1 / +9.4
     - 17.294
     - 0.544
   * - ``deseg-eco``
     - +24.2 / +13.8
     - see below
     - 0.637

The top's figure is the eight partitions at their own sign-off figure plus
the top's own cells (8 x 17.2646 + 11.513 = 149.627 mW). The partial run of
``deseg-eco`` could not count the partitions, because the sign-off command
takes a partition's figure only from a whole run of it, and
``lanebank-eco`` had only a partial one. It gave the top's own cells alone,
11.695 mW. The recorded row was therefore entered by hand as
8 x 17.2944 + 11.6954 = 150.051 mW, and the release run's record check
compares it with the measured figure (run r23).

Own checks on the base layouts: scan shift through 18 chains (50,877
flip-flops), flat timing (+47.2 / +32.5 / +9.5 ps), and the targets, 11 of
11: SLVT 7.6% and 6.1%, port-register skew 10.4 ps (partition, FF) and
22.6 ps (top, SS), IR drop 0.11% and 0.62%, 0.74% added, write latency 8
cycles.

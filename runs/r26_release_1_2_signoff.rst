r26 release 1.2 sign-off
========================

One clean ``make THREADS=8 CHECK_THREADS=4 signoff SIGNOFF_FLAGS=--release``
ran in a fresh clone with an empty build folder. It built both levels from
the RTL to GDS with their views, took both through the kit-update ECO and the
top through the metal-only ECO, ran the sign-off command on the five
configurations, and then the own checks on the base, the ECO'd and the
metal-ECO'd layouts with every self-test. The clone was made at commit
d075255. Commit 0dc25e5, which changes only ``runs/`` and
``tools/README.rst`` (the ``deseg-eco`` record of run r25 and the run
records), was pulled into it 33 minutes in, while the first sign-off run,
``lanebank``'s, went on, and before any run read the records of the top's
configurations. The release is therefore commit 0dc25e5, whose design,
flow and checks are those of d075255.

The configurations, in the order of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / hold FF (ps)
     - ``power_mw``, estimate
     - IR drop, worst rail
   * - ``lanebank``
     - SIGNOFF PASS, release bars, 29 checks passed
     - +40.0 / +8.9
     - 17.29
     - 0.13%
   * - ``deseg``
     - SIGNOFF PASS, release bars, 30 checks passed
     - +43.6 / +15.8
     - 150.96
     - 0.63%
   * - ``lanebank-eco``
     - SIGNOFF PASS, release bars, 30 checks passed
     - +38.9 / +9.4
     - 17.32
     - 0.14%
   * - ``deseg-eco``
     - SIGNOFF PASS, release bars, 31 checks passed
     - +33.1 / +15.9
     - 151.46
     - 0.63%
   * - ``deseg-metal-eco``
     - SIGNOFF PASS, release bars, 31 checks passed
     - +33.1 / +15.9
     - 151.46
     - 0.63%

Each figure equals run r24's or r25's, so the layouts were rebuilt exactly
from the committed files. ``deseg``'s record check compared its power with
the summed record (150.957 mW against 150.96 mW). Its mutants caught 29 of
30, survivor 25 as before, and 20 of 20 in control logic; DRC judged 0
markers (340,184 in the rules that stock blocks break) and LVS passed.

``deseg-metal-eco``'s frozen check kept every base layer, the ports, pins,
pin order, outline and clock tree of the kit-update ECO'd top, with 0 cells
added, removed, resized or moved and 64 nets rerouted. Its equivalence was
proved against the patched synthesis, its levels check read the ECO'd
partition's own run of this clone, and its record check compared all 16
figures with run r25's records, the summed power among them (151.4603 mW
against 151.46 mW). Its mutants from the patched RTL caught 29 of 30
(survivor 25) and 20 of 20 in control logic, and coverage was 97.5% of lines
and 95.7% of branches.

The own checks then passed on all three sets of layouts, and every
self-test failed on its bad input; ``make signoff`` ended with exit 0 after
12,928 s (3 h 35 min).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - kit-update ECO
     - metal-only ECO
   * - scan shift, every chain
     - 18 chains, 51,033 flip-flops at the top; 2 chains, 4,536 in a
       partition
     - the same
     - the same
   * - flat timing, SS setup / SS hold / FF hold (ps)
     - +27.4 / +33.9 / +10.2
     - +16.3 / +36.8 / +10.6
     - +17.0 / +36.8 / +10.6
   * - targets (SLVT share, port-register skew and the rest)
     - 11 of 11; SLVT 7.5% and 21.5%
     - 11 of 11
     - 11 of 11
   * - four-state reset
     - pass, 811 cycles
     - pass
     - ``xprop-metal`` pass, the changed fields known

``make decoder-lanes`` and ``decoder-layers`` gave the figures of run r25
again: lanes 3 and 7 at +18.2 and +16.3 ps after the kit-update ECO, 81.2%
and 77.8% of their wires on M6. The SLVT share of the top rose from 6.1%
to 21.5% with its SLVT hold buffers, within the 35% limit.

Not run here: CI, which ran on a clean clone of d075255 with an empty HOME
and no environment beyond PATH (exit 0 in 975 s, 16 min 15 s, while this
run's layouts were being built).

r33 make signoff from a clean clone
===================================

``make signoff`` exited with status 2 on clean checkouts of commit b69cd31,
although every sign-off configuration passed. This run repeats it, finds
the failing part, and runs ``make signoff`` again on the fix.

First run: commit b69cd31
-------------------------

A fresh clone of b69cd31 with an empty ``build/`` ran ``make THREADS=8
CHECK_THREADS=4 signoff`` from 15:58 to 18:16 (2 h 18 min). Its output held
the lines that a reader of it would take for failures (a scan self-test's
``SCAN FAIL 1176 mismatches``, ``XPROP FAIL``, the flat-timing self-test's
``no parasitics file``, the frozen self-test's ``FAIL frozen``, the supply
self-test's ``the supply wiring differs``), and ended with ``make: ***
[Makefile:501: signoff] Error 1`` and exit status 2.

What passed:

* The five sign-off configurations gave SIGNOFF PASS, and their power
  configurations in ``func1100`` SIGNOFF PARTIAL with the three checks
  passed. ``deseg`` read +57.1 ps in ``func``, +25.1 ps in ``func1100``,
  +15.0 ps of hold and 153.00 mW, as in run r32; the second run below, on
  the same layouts, gives run r32's figures for all five, so the layouts
  rebuilt from the committed files time as r32's did.
* The own checks on the base, the kit-update ECO'd and the metal-ECO'd
  layouts: scan (18 chains, 51,041 flip-flops), four-state reset, flat
  timing in every mode (+38.3, +6.3 and +10.2 ps on the base; +36.3, +4.3
  and +10.8 ps after the kit update and after the metal-only ECO), targets
  11 of 11 on each.
* Every self-test but one failed on its bad input, as it should. The
  lines listed above are theirs: each self-test prints the messages of
  the check that it feeds a bad input.

What failed: only ``flat-timing-selftest`` (``halving the period hardly
moved the setup slack``, then ``make[1]: *** [flow/checks/checks.mk:188:
flat-timing-selftest] Error 1``), the miss that run r32 listed. Since
``make signoff`` fails on any failing part, it could not pass on these
layouts, and its output did not say which part had failed.

Cause
-----

The self-test asked that halving ``clk``'s period, 1000 to 500 ps, take at
least 400 ps off the worst setup slack. A port's budget is a share of the
period (65% on the decoder inputs), so a port path loses only the rest of
the cut (175 ps on a decoder input), while a path between registers loses
all of it. As built, the worst path is a decoder input (+38.3 ps); with the
period halved it is a path between registers (+153.6 ps as built, -346.4 ps
halved). The worst slack therefore moved by 384.7 ps, though the period was
applied in full. The bound was a wrong premise, not a fault of flat timing.

Fix (commit 8a26d12)
--------------------

* Flat timing's slow-corner summary also gives ``reg_setup_slack_ps``, the
  worst setup slack between ``clk``'s edge-triggered registers.
* The self-test asks that this figure move by the whole cut, 500 ps, within
  0.2 ps (the summaries' rounding), in place of at least 400 ps of the worst
  slack of all paths; the halved period must still fail the verdict. The
  comparison must also fail when given the as-built summary twice.
* Each self-test marks the messages of the check it feeds a bad input with
  ``failed as it should``.
* ``make signoff`` keeps a verdict for each part and prints the list at
  the end with ``MAKE SIGNOFF PASS`` or ``MAKE SIGNOFF FAIL``; the list is
  also written to ``build/signoff-summary.txt``.

On the rebuilt layouts, before the second run, the new self-test printed:

.. code-block:: text

   flat timing self-test, failed as it should: Error: flat_timing.tcl, 23 flat timing: no parasitics file build/checks/flat/selftest/none.spef
   flat timing self-test, failed as it should: flat timing SS at 1000 ps: 115230 loaded nets without parasitics FAIL
   flat timing self-test, failed as it should: flat timing SS at 500 ps setup: worst slack -346.4 ps, total -3835771.5 ps FAIL
   flat timing self-test: setup slack between registers 153.6 ps as built, -346.4 ps with the period cut by 500 ps, 500.0 ps less

Given the as-built summary twice, the comparison printed ``0.0 ps less``
and failed (exit 1); given a summary without the figure, it printed ``no
register-to-register slack`` and failed (exit 2).

Second run: commit 8a26d12
--------------------------

The same clone, with commit 8a26d12 pulled, ran ``make THREADS=8
CHECK_THREADS=4 signoff`` again from 18:21 to 20:22 (2 h 1 min). The
layout and ECO stages were up to date, since their inputs had not changed;
the five sign-off runs, their power runs, flat timing and every own check
and self-test ran again. It ended with exit status 0:

.. code-block:: text

   pass  make checks
   pass  make checks-selftest
   ...
   pass  make metal-eco-frozen-selftest
   pass  make metal-eco-supply-selftest
   pass  make decoder-lanes
   pass  make decoder-layers
   MAKE SIGNOFF PASS: 33 parts

Slack in ps, setup at SS, hold at FF; power on the workload at TT in mW.
Every figure equals run r32's.

.. list-table::
   :header-rows: 1

   * - configuration
     - func
     - func1100
     - hold
     - power func, func1100
     - verdict
   * - ``lanebank``
     - +66.4
     - +34.4
     - +10.4
     - 17.31, 17.78
     - SIGNOFF PASS, 28 checks passed
   * - ``deseg``
     - +57.1
     - +25.1
     - +15.0
     - 153.00, 15.95 (top's own cells)
     - SIGNOFF PASS, 29 checks passed
   * - ``lanebank-eco``
     - +67.2
     - +30.6
     - +10.5
     - 17.34, 17.81
     - SIGNOFF PASS, 29 checks passed; 0.85% changed
   * - ``deseg-eco``
     - +55.7
     - +23.7
     - +14.9
     - 153.52, 16.25 (top's own cells)
     - SIGNOFF PASS, 30 checks passed; 1.06% changed
   * - ``deseg-metal-eco``
     - +55.1
     - +23.1
     - +14.9
     - 153.52, 16.26 (top's own cells)
     - SIGNOFF PASS, 30 checks passed

Own checks: scan 18 chains with 51,041 flip-flops on each layout; flat
timing +38.3, +6.3 and +10.2 ps (``func``, ``func1100``, FF hold) on the
base and +36.3, +4.3 and +10.8 ps on the kit-update ECO'd and the
metal-ECO'd layouts; targets 11 of 11 on each (SLVT 9.0% and 32.1% on the
base, 8.9% and 32.0% after the ECOs; port-register skew 28.6 and 25.5 ps,
28.7 and 25.6 ps). Every self-test failed on its bad input, the flat-timing
self-test with the lines shown above. IR drop 0.11% and 0.63%.

CI: ``.ci/run`` in a clean clone of 8a26d12, with ``env -i`` and an empty
HOME, ended with exit 0 after 1,959 s, at low priority beside this run's
top sign-off.

Not done: the release bars were not applied (no ``--release``), so this is
no release run.

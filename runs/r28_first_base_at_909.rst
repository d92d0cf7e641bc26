r28 first base built at 909 ps
==============================

Both levels were built at 909 ps from commit 6c6e4d2 (``make THREADS=8 all
eco metal-eco``), with the partition's ``func1100`` decoder budgets taken
from release 1.2's split: 591 + 160 = 751 ps on the inputs and 591 + 195 =
786 ps on ``dec_ready``. The kit-update and metal-only ECOs followed on the
new base. No RTL or floorplan changed. The partition's own sign-off ran
whole, the top's sign-off ran its timing groups and, in a whole run that was
stopped before its last groups, 22 checks, and the own flat timing ran on
all three layouts.

Sign-off
--------

.. list-table:: Worst slack at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - configuration
     - func setup
     - func1100 setup
     - hold
     - verdict
   * - ``lanebank``
     - +41.8
     - +9.8 (``dec_ready``)
     - +7.2
     - every check passed but ``record``
   * - ``lanebank-eco``
     - 
     - +5.8
     - +8.3
     - timing groups passed
   * - ``deseg``
     - +50.1
     - +18.1
     - +9.3
     - timing groups passed; 22 checks of the stopped whole run passed,
       DRC, LVS, power and IR drop among them

The partition's register paths keep +62 ps at 909 ps. Its decoder inputs
read +41.1 ps at 751 ps and their hold at FF +28.2 ps. Power on the
workload at TT was 17.374 mW in ``func`` and 17.851 mW in ``func1100`` (the
power configuration, goals passed). The partition's ECO flow view read -13.7
ps after its repair, while its sign-off timing passed, so the flow's own
report is not the measure there.

Flat timing
-----------

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - layout
     - func setup
     - func1100 setup
     - SS hold
     - FF hold
   * - base
     - +48.6
     - +16.6 (lanes 0 and 1)
     - +31.3
     - +8.5
   * - kit-update ECO
     -
     - +11.8 (lane 1)
     -
     - +9.0
   * - metal-only ECO
     -
     - +11.8
     -
     -

Decoder inputs of the base in ``func1100``, by lane: 16.6, 16.6, 50.4, 30.6,
24.4, 26.8, 37.8 and 29.3 ps for lanes 0 to 7. ``dec_ready[7]`` read +36.3
ps.

Against the partition's own timing, the western lanes' inputs read 24.5 ps
less in flat timing and ``dec_ready`` 26.5 ps more. The partition budgets of
``func1100`` were then set to 751 + 24.5 = 776 ps (rounded up) and 786 - 26.5
= 760 ps (rounded up) in commit 453cb56, so that the partition closes against
what flat timing leaves.

Metal-only ECO at 909 ps
------------------------

The metal-only ECO used 28 spare ANDs, 10 on the read-out and 18 on the
status and descriptor outputs, and added, removed, resized and moved no
cell. At 909 ps the read-out outputs went from +145.9 to +196.4 ps before
the ECO to +97.6 to +106.5 ps after, and the status outputs from +131.6 to
+146.9 ps to +90.5 to +96.5 ps.

Not run
-------

The top's configurations other than ``deseg`` ran their timing groups only,
the stopped whole run of ``deseg`` left its last groups out, and no run
wrote records. Figures left blank above were not read out of this run.

r12 first whole sign-off of both levels
=======================================

The partition was signed off again on the final RTL and the top was taken
through its first whole sign-off runs (``build/signoff/lanebank``,
``build/signoff/deseg``). Four faults came out of the top's runs, each fixed
before the next.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - report line
     - cause and fix
   * - 1
     - rtl, structure, crossings, equiv
     - ``Cannot add cell `\scan_en_tree_4_0' because a signal with the same
       name was already created``
     - the top's scan_en buffers and their nets shared names; the nets now
       end in ``_out``, and the finishing stage stops on any instance named
       like a net (seen to stop on the old database)
   * - 2
     - gatesim, all 22 runs
     - ``Assertion failed in deseg_tb.dut.u_u_lanebank0.u_lane_out.word_credits_bounded``
     - at the top the partition is simulated as RTL, and its assertions were
       judged before its reset had acted; they now wait for a reset, as the
       top's did since r11
   * - 2
     - structure
     - ``14 constant outputs``, ``42 unread inputs``
     - reserved and unused port bits (descriptor [63:53], AXI address
       [1:0], write data above byte 0, status [31:18]) listed under
       ``[[allow]]`` with the interface's reasons
   * - 2
     - electrical
     - ``slew/func/SS: 120 pins over; worst u_xbar.credit_in[3]$_DFF_P_/SE
       0.3749 ns (at most 0.32)``
     - scan_en is a constant in the functional constraints, so repair left
       its tree alone; it is now repaired with the port free (54 ps after)
   * - 3
     - gatesim, 11 of 22 runs from seed2
     - ``bank_ctrl.sv:365: Assertion failed ... rmw_write_next``
     - a random start of the two reset registers ahead of the partition's
       logic read as a one-edge reset; the assertions now wait for a reset
       sampled low at two edges in a row (gatesim 22 of 22 after, run
       ``--only gatesim``)

The RTL changes touch assertions and their enables only. Synthesis removes
the new registers, and both levels' netlists kept their hashes, so the
layouts stand.

Between runs 2 and 3 the top's clock tree was also changed: flat timing had
the partitions' decoder registers 32 ps ahead of the top's port registers,
over the project's 30 ps port-register skew target, because the tree builder
balances a partition by its model's latest register. One tree buffer ahead of
each partition's clock pin (25 ps at SS, half the model's 51.9 ps spread)
brought the skew to 10.9 ps. The top's worst routed path is now ``rst_n`` into
the AXI domain (+7.6 ps in the flow), behind the hold cells that the 80 ps port
skew of ``axi_clk`` needs.

Results
-------

Both levels end with SIGNOFF PASS: the partition with 27 checks passed, the
top with 29, its ``levels`` check reading the partition's PASS on the same GDS
and RTL. Slack in ps:

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - lanebank, func
     - +45.9 / +33.1
     - +93.6 / +19.0
     - +108.1 / +9.2
   * - lanebank, shift
     - +4,586.1 / +33.1
     - +4,711.8 / +19.0
     - +4,776.8 / +9.2
   * - deseg, func
     - +4.6 / +43.9
     - +110.9 / +27.1
     - +141.5 / +14.1
   * - deseg, shift
     - +5,485.3 / +43.9
     - +5,615.7 / +27.1
     - +5,688.9 / +14.1

TNS is 0 in every mode and corner at both levels. The top's worst setup path
runs from ``rst_n`` to ``u_axil_regs.u_slave.s_axi_rdata[18]``.

.. list-table::
   :header-rows: 1

   * - figure
     - lanebank
     - deseg
   * - DRC markers judged (stock rules' markers not judged)
     - 0 (24,934)
     - 0 (345,768)
   * - LVS: opens, shorts, unlabelled ports
     - 0 of 15,686 nets, 0, 0 of 489
     - 0 of 58,046 nets, 0, 0 of 1,005
   * - router violations
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 0.155% / 0.158%
     - 0.989% / 0.907% (bump feed points)
   * - power on the workload at TT
     - 27.32 mW
     - 230.9 mW (SRAMs and partitions 218.6 mW)
   * - cells after synthesis, placed
     - 12,309, 14,703
     - 35,301, 55,146
   * - core, utilization
     - 72.468 x 130.680 µm, 52.9% at the start, 59.1% routed
     - spine rows 352.5 x 86.4 µm
   * - clock slew at TT, port-register skew at SS
     - 34.7 ps, 9.6 ps
     - 34.6 ps, 13.3 ps (clk), 0.6 ps (axi_clk)
   * - coverage, lines and branches
     - 97.4%, 95.7%
     - 97.3%, 95.6%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20

The project's own checks on the same layouts (``make checks``): scan shift
PASS at both levels (2 chains and 4,522 flip-flops; 18 chains and 50,612), the
four-state reset PASS, flat timing PASS (SS setup +4.3 ps on ``rst_n`` into the
AXI domain, SS hold +33.7 ps, FF hold +9.5 ps), and the targets 11 of 11 (SLVT
3.5% and 6.6%, port-register skew 6.6 and 10.9 ps, IR 0.16% + 0.99% = 1.15%,
write latency 8 cycles).

Coverage fell at both levels (the top's from 99.8% and 98.6% to 97.3% and
95.6%) with the assertion enables, whose clearing branch no RTL run reaches. The top's setup
margin of 4.6 ps at sign-off is far below the about 25 ps that the kit update
is expected to need.

Report excerpts
---------------

The top's run, one line a check, as printed (the partition's run is alike,
with 27 checks passed and ``levels`` and ``goals`` not applicable)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 201 s
    PASS  crossings    2 of 2 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  placement    4 of 4 items passed, 362 s
    PASS  rtl          6 of 6 items passed, 373 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  macros       7 of 7 items passed, 715 s
    PASS  gatesim      22 of 22 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  electrical   13 of 13 items passed, 1102 s
    PASS  parasitics   3 of 3 items passed, 1108 s
    PASS  slack        36 of 36 items passed, 1115 s
    PASS  corners      11 of 11 items passed, 1115 s
    PASS  lvs          7 of 7 items passed, 1193 s
    PASS  power        4 of 4 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1847 s
    PASS  routing      6 of 6 items passed, 2153 s
    PASS  exceptions   3 of 3 items passed, 2666 s
    PASS  constrained  19 of 19 items passed, 2668 s
    PASS  clocks       16 of 16 items passed, 2669 s
    PASS  sdc          21 of 21 items passed, 2671 s
    PASS  drc          3 of 3 items passed, 2813 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS deseg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a fresh clone of commit 0de4058 with 8 threads
(69 minutes). It rebuilt both levels to GDS with the same flow figures (top
routed setup +7.6 ps, FF hold +14.5 ps, 788,267 instances with fill), the
partition's sign-off gave SIGNOFF PASS with the record check passing, and the
top's gave the same figures as above but SIGNOFF FAIL on ``record`` alone,
since that commit's ``runs/signoff.csv`` had no row for the top yet. The own
checks and their self-tests all passed. The top's sign-off was then run again
in that clone at commit b446909, whose changes since 0de4058 are documents,
records and the pending list: SIGNOFF PASS, 30 checks passed, ``record``
included.

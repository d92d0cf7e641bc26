Henfield-DESEG test plan
========================

The top-level testbench ``deseg_tb`` (``tb/deseg_tb.sv``) checks ``deseg`` at its
ports against the document "Henfield-DESEG interface", and against nothing
else. It drives every port through valid/ready tasks and compares every
read-out beat, every status word and every counter with a reference model. The
design's internals are never referenced, and the bench writes no files.

Bench structure
---------------

The reference model lives in ``tb/deseg_ref_pkg.sv``. It builds a TB from its
descriptor fields and its data, adds the TB CRC (CRC24A, or CRC16 for C = 1),
cuts the TB into C code blocks of P bits, appends CRC24B when C > 1, and pads
each CB with K - K' filler bits and bits above K - 1 in its last beat. Filler
and padding bits are random, so a lane that keeps them is seen. From the CBs as
actually delivered (a flipped bit, a CB cut short by an early ``dec_last``,
extra beats after a late one, an index out of range or repeated) it derives
the expected read-out bits, the words whose contents the interface leaves
unspecified, and every field of the status word.

The CRC functions follow TS 38.212 section 5.1, with the register starting at
zero and parity bit p0 appended first. At the start of every run the bench
checks them against ``tests/cases/crc_vectors.hex`` and its segmentation
against ``tests/cases/seg_vectors.hex``. Both files are written by
``model/deseg_ref.py``, an independent Python model that first checks its own
CRCs against the catalogue check values of CRC-24/LTE-A, CRC-24/LTE-B and
CRC-16/XMODEM. ``python3 model/deseg_ref.py --check`` compares the committed
files with the generator.

One process drives all ports and takes all samples, half a ``clk`` period
after each rising edge of ``clk``. The transfers of an edge are taken from the
inputs held across it and the outputs sampled before it, so the bench does not
depend on how a simulator orders processes at a clock edge. ``axi_clk`` is made
in the same statement as ``clk`` at twice its period, and the AXI inputs change
only after an ``axi_clk`` edge. ``rst_n`` changes after a ``clk`` edge and
``axi_rst_n`` after an ``axi_clk`` edge. The core clock period comes from
``+period_ns`` and the random choices from ``+seed``.

The bench predicts the REASON of every descriptor from the slot and window
state that it keeps. It sends a descriptor only when that outcome cannot depend
on a TB retiring during the check, and holds the last block of a TB that a
pending check depends on for 48 cycles. Lanes start a CB only after its
descriptor was taken, except in the case that tests a CB ahead of its
descriptor.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - check
   * - read-out data
     - every bit below A of every beat, except words that the interface leaves
       unspecified after a repeated index
   * - read-out framing
     - ``ro_tb`` is the slot of an accepted TB whose CBs were all taken, no TB
       is read out twice, ``ro_bytes`` is 16 on every beat but the last and
       ceil(remaining bits / 8) on the last, ``ro_last`` on the last beat only
   * - read-out order
     - a TB whose CBs all arrived more than 500 cycles before another's is
       read out first
   * - read-out rate
     - no idle cycle inside a packet while ``ro_ready`` is high and no CB beat
       was sent for 40 cycles before it
   * - status words
     - SLOT, TB_CRC_OK, CB_CRC_FAILS, REJECTED, REASON, INDEX_ERROR,
       LENGTH_ERROR and the reserved bits of every word; an accepted TB's word
       comes after its last read-out beat, and after that of any TB whose
       read-out ended more than 20 cycles earlier; a rejected TB's word comes
       after its C CBs were taken
   * - descriptor ready
     - ``desc_ready`` low for no more than 34 cycles while ``sts_ready`` has
       been high for 40
   * - lane rate
     - a CB sent with no other lane or read-out active, on a lane idle for 20
       cycles, sees ``dec_ready`` low for at most one cycle
   * - held outputs
     - ``sts_data``, the read-out beat, ``s_axi_rdata`` with ``s_axi_rresp``
       and ``s_axi_bresp`` do not change and their valid does not fall before
       the transfer
   * - AXI answers
     - no ``s_axi_rvalid`` or ``s_axi_bvalid`` without a transaction
       outstanding, and OKAY for every ordinary access
   * - counters
     - TB_COUNT, TB_CRC_FAIL_COUNT, CB_CRC_FAIL_COUNT, REJECT_COUNT and
       ERROR_COUNT at every point where all TBs have retired, and SLOTS, whose
       bits are checked where the bench knows them to be stable
   * - watchdog
     - each run has a cycle limit, and every wait for traffic or an AXI answer
       has its own

Runs
----

The bench runs once per entry in this table, in the simulator, with
``+period_ns=1`` added. A run passes when its last line is ``BENCH PASS``. The
cycle counts and times are those of the RTL on the day the table was written
(Verilator, one thread).

.. list-table::
   :header-rows: 1
   :widths: 18 50 22 10

   * - plusargs
     - what it checks
     - covers
     - cycles
   * - ``+test=smoke +seed=1``
     - a C = 1 CRC16 TB with filler bits, a C = 2 TB on lanes 5 and 0, a C = 1
       CRC24A TB across the end of the window, ID and CTRL, SLOTS while a TB
       waits for its CBs, the counters, and completion order behind a long
       read-out
     - Read-out, Status, Registers
     - 2,479
   * - ``+test=workload +seed=2``
     - twelve TBs of C = 8 with K = K' = 8,448, each CB on its own lane, bases
       packed one after the other so that all eight lanes write interleaved
       words; prints ``FIGURE unload_cycles`` with the largest unload time of
       the 96 full CBs and fails above 140
     - Decoder streams (140-cycle unload), DR10
     - 6,695
   * - ``+test=outoforder +seed=3``
     - an all-ones TB over words 0 to 1,447, then three TBs of C = 8, P = 3,592
       at bases 0, 456 and 912 whose even CBs arrive 400 cycles before their
       odd ones, 21 unpaired halves in one bank while a TB of 1,053 beats is
       read out; a fourth TB with CBs in reverse order; then the region reused
       with every TB in reverse order; then twice four TBs of C = 64,
       P = 577 whose even CBs leave a half at each of their 63 boundaries, 28
       to 32 halves waiting in every bank, the second time with every row
       moved by four
     - Where requests meet (merge table full), DR3
     - 7,745
   * - ``+test=core_reset +seed=4``
     - a core reset of five cycles with a read-out 135 beats into a packet, CBs
       part-way on all eight lanes and an AXI read taken just before it; a
       descriptor and a CTRL write waiting through it and taken in the first
       ready cycle; lanes that finish the cut CBs while LANE_EN is set; a full
       C = 8 TB over the old region checked bit by bit; then a one-cycle reset
       with CBs in flight and a write whose address was taken before it, which
       must be answered SLVERR and leave CTRL cleared
     - Core reset alone, DR4, DR5, DR2
     - 1,935
   * - ``+test=axi_reset +seed=5``
     - five AXI resets under random core traffic: with an answered read held by
       ``s_axi_rready``, with an answered write held by ``s_axi_bready``, with
       an address taken and its data not yet sent, with a read taken and not
       answered, and while idle; an access in the first ``axi_clk`` cycle after
       each; no stale answer; TBs, CTRL and counters untouched
     - AXI reset alone, DR5
     - 3,057
   * - ``+test=errors +seed=6``
     - REASON 4 (C = 0, C = 65), REASON 5 in each of its forms, REASON 2 and
       REASON 1 against a held TB, REASON 3 (C = 63, P = 8,424), the rejected
       TBs' CBs sent and dropped while other TBs run on all lanes; index 5 at
       C = 3 and index 63 at C = 2; a repeated index; early ``dec_last`` at
       C = 2 and C = 1; late ``dec_last`` at C = 2 and C = 1; CRC24B failures
       in a payload bit and a parity bit; CRC24A and CRC16 failures; on each
       lane a one-beat CB with index r >= C at C = 1 ahead of the TB's only
       valid CB, with INDEX_ERROR and ERROR_COUNT checked
     - Decoder stream errors, Descriptor
     - 3,737
   * - ``+test=review +seed=7``
     - a descriptor waiting through reset; CBs in the cycle after their
       descriptor on lanes 3 and 7 with the slot moved to a new base each
       time; DR1 six times, C = 2, P = 4,240 at base 0 with CB 0 ending last
       while six lanes stream a C = 12 TB; C = 10, P = 8,424 and C = 2,
       P = 4,288; windows wrapping over all-ones and all-zeros data; a slot
       reused in the cycle of the status word of a 1,053-beat TB; CBs sent
       ahead of their descriptor
     - DR1, DR2, DR6, DR9, Status
     - 13,147
   * - ``+test=registers +seed=8``
     - reset values of every register, address bits [1:0], unmapped reads and
       writes, writes to read-only registers, WSTRB on CTRL, address and data
       in either order with slow answers, a read beside a write of CTRL, a lane
       with its LANE_EN bit clear taking and dropping CBs, counter clears with
       WSTRB 0000, the status queue with ``sts_ready`` held low (16 words, then
       ``desc_ready`` low), twelve REJECT_COUNT clears moved one cycle at a
       time across six rejections, and random traffic with ``ro_ready`` and
       ``sts_ready`` toggling
     - Registers, Status, Where requests meet
     - 6,031
   * - ``+test=random +seed=9`` and ``+seed=10``
     - forty random TBs, C from 1 to 12 and one in ten from 13 to 64 with
       small CBs, random K', filler, CRC16 at C = 1, bases and lanes, 15% of
       TBs with a flipped bit, gaps in the decoder streams, ``ro_ready`` and
       ``sts_ready`` high 85% of the time
     - all of the above at random
     - 10,289 and 10,481
   * - ``+test=contention +seed=11``
     - eight equal CBs starting in one cycle on eight lanes, on each bank in
       turn, whose unload times must follow round-robin lane order; on every
       lane a one-beat CB dropped (index r >= C, then a slot in discard
       state) straight after a CB that ends with its carry word, once alone
       and once behind a nine-beat carry CB while seven CBs start on its bank
       a cycle later, so that the lane waits for the crossbar when the carry
       word is due; carry words after a lone CB and between two CBs on every
       lane; an ID read and a CTRL write taken 0 to 9 cycles before a core
       reset of one or two cycles, 20 resets in all
     - Crossbar, Lane, Registers, Reset rules
     - 12,191
   * - ``+test=repeat +seed=12``
     - TBs of C = 4, P = 976, so that every block boundary falls inside a
       word, in which one block comes twice: once while the TB is assembled,
       and six times after its last block was taken (blocks 0 to 3, the same
       bits or another block with a valid CRC24B, 0 to 100 cycles later) with
       the read-out held until the repeat is in; after each, the slot again
       over the same words (same or other block boundaries), or another slot
       over the words held complete while the first slot completes elsewhere;
       every later TB checked bit by bit with its status word, and the
       counters after each case
     - Decoder stream errors (index repeated)
     - fails at 1,640

The twelve runs take about 10 seconds together. Twelve is the most that the
sign-off command takes.

The run ``repeat`` fails on the RTL of commit 2915e9e, as the known fault of a
repeated block predicts: a repeat that arrives after its TB's last block was
taken leaves a half that the next completion of the same slot writes into the
words of a later TB. The first mismatch is at cycle 1,640::

    BENCH FAIL [1640] TB 11 (slot 2, C 3, K' 1400, K 1400, base 2400, CRC24A)
    read-out bit 960 (beat 7 bit 64): expected 1, got 0

With ``+keep_going`` the run shows one such bit in a later TB after four of
the six repeats (the two at 0 cycles are written before the TB's flush), one
of them in a TB of another slot. The run stays in the list as a known miss.

Reset rules as checked
----------------------

A core reset is taken at the first ``clk`` edge that samples ``rst_n`` low.
From the next edge, for 16 cycles and for as long as ``rst_n`` stays low,
``desc_ready``, ``ro_valid`` and ``sts_valid`` must be low. ``dec_ready`` must
be low from the fourth edge, and so must the AXI slave's ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` at every ``axi_clk`` edge from then on. Transfers at the edge that samples the reset are
dropped with everything else, and the bench keeps presenting what it had
presented. An AXI read taken before the reset may be answered OKAY only if
``s_axi_rvalid`` rose by the edge after the reset edge; any later answer must
be SLVERR. These checks are not applied to the power-up reset, since the
design's flip-flops have no defined state before it.

For an AXI reset, ``s_axi_rvalid`` and ``s_axi_bvalid`` must be low at every
``axi_clk`` edge after one that sampled ``axi_rst_n`` low, up to the first that
samples it high. The bench drops its own AXI transactions with the reset.

Readings the interface leaves open
----------------------------------

TB_COUNT counts "TBs retired" and TB_CRC_FAIL_COUNT "TBs retired with a failed
TB CRC". Whether a rejected descriptor is such a TB is not stated, so the bench
accepts any of three readings (accepted TBs only, also descriptors rejected for
reasons other than slot busy, also slot-busy rejections), prints which one the
design follows, and holds it to that reading for the rest of the run. The RTL
counts accepted TBs only. The status word of a rejected descriptor is expected
with TB_CRC_OK, CB_CRC_FAILS, INDEX_ERROR and LENGTH_ERROR zero, and its
discarded CBs are expected to add nothing to the counters.

The bench takes a CTRL write as effective four ``clk`` cycles after its
response. With a repeated index, TB_CRC_OK is not checked, and the counters
follow the value in the status word.

Not checked
-----------

* The ordering of two TBs that complete in the same cycle (lower slot first),
  since the bench cannot make two completions coincide from the ports.
* The exact cycle of a counter clear against an event in the same cycle. The
  clear sweep only shows that each count lies between the events certainly
  after the write and those not certainly before it.
* Counter wrap at 2^32.
* An AXI write to CTRL that meets a lane at a CB boundary.
* The five-cycle bound of a read-out read against writes on one SRAM, and the
  10-cycle latency from beat to SRAM write, which are not visible at the ports.
* A lane's ``dec_ready`` rate under congestion, beyond the 140-cycle unload
  bound of the workload run. The round-robin order at a bank is therefore not
  checked either, since a lane that loses a turn shows only as a later
  ``dec_ready``, with no bound in the interface for it.
* Scan: ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not
  looked at.

Running
-------

The sign-off command builds and runs the bench as ``designs/deseg.json``
states. For a single run by hand, the bench is built from the design's files,
``sim/fakeram_256x64.v``, ``sim/ICGx1_ASAP7_75t_R.v`` and the two files in
``tb/``, and started from the project root with one entry of the table and
``+period_ns=1``. ``+keep_going`` lets a failing run go on and list every
mismatch before it fails at its end, and ``+trace_resets`` prints the port
handshakes for 30 cycles after each core reset. The bench also runs in the
four-state simulator with the same files and plusargs.

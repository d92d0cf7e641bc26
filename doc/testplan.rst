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
the expected read-out bits, the bits that the interface leaves unspecified,
and every field of the status word.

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
     - every bit below A of every beat, except the P bits of a CB that came
       twice with different contents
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
cycle counts are those of the RTL of commit 2fad883 in the four-state
simulator.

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
     - 2,525
   * - ``+test=workload +seed=2``
     - twelve TBs of C = 8 with K = K' = 8,448, each CB on its own lane, bases
       packed one after the other so that all eight lanes write interleaved
       words; prints ``FIGURE unload_cycles`` with the largest unload time of
       the 96 full CBs and fails above 140
     - Decoder streams (140-cycle unload), DR10
     - 6,703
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
     - 7,791
   * - ``+test=core_reset +seed=4``
     - a core reset of five cycles with a read-out 135 beats into a packet, CBs
       part-way on all eight lanes and an AXI read taken just before it; a
       descriptor and a CTRL write waiting through it and taken in the first
       ready cycle; lanes that finish the cut CBs while LANE_EN is set; a full
       C = 8 TB over the old region checked bit by bit; a one-cycle reset with
       CBs in flight and a write whose address was taken before it, which must
       be answered SLVERR and leave CTRL cleared; then four resets of one and
       four cycles, edge 0 on either phase of ``axi_clk``, that meet transfers
       on every port on purpose: three status words queued (two delivered at
       edges 0 and 1, one lost), a read-out held until edge 0 (two beats
       delivered), a descriptor taken at edge 0 or 1 (dropped), CBs in mid-flight
       on all lanes, and either an AXI read and write taken at the first
       ``axi_clk`` edge after edge 0 (SLVERR) or a response presented before
       the reset and taken after it (the normal one); the slots and words
       reused after each
     - Core reset alone, DR4, DR5, DR2
     - 6,591
   * - ``+test=axi_reset +seed=5``
     - five AXI resets under random core traffic: with an answered read held by
       ``s_axi_rready``, with an answered write held by ``s_axi_bready``, with
       an address taken and its data not yet sent, with a read taken and not
       answered, and while idle; an access in the first cycle in which the
       readies are back; no stale answer; TBs, CTRL and counters untouched;
       then, with the core idle, a CTRL write taken at the edge before a0
       (takes effect, no answer), one taken at a0 (aborted, no effect), one
       taken at a1 (served after the reset), and held read responses released
       for a0 and for a1 (delivered)
     - AXI reset alone, DR5
     - 3,549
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
     - 4,187
   * - ``+test=review +seed=7``
     - a descriptor waiting through reset; CBs in the cycle after their
       descriptor on lanes 3 and 7 with the slot moved to a new base each
       time; DR1 six times, C = 2, P = 4,240 at base 0 with CB 0 ending last
       while six lanes stream a C = 12 TB; C = 10, P = 8,424 and C = 2,
       P = 4,288; windows wrapping over all-ones and all-zeros data; a slot
       reused in the cycle of the status word of a 1,053-beat TB; CBs sent
       ahead of their descriptor; a descriptor over the words of a TB whose
       last read-out beat is held and released 16 to 32 cycles after the
       descriptor's transfer, accepted when that TB's status word comes by
       edge 28 after it and rejected with REASON 2 otherwise, both outcomes
       required
     - DR1, DR2, DR6, DR9, Status, Descriptor (overlap check)
     - 16,379
   * - ``+test=registers +seed=8``
     - reset values of every register, address bits [1:0], unmapped reads and
       writes, writes to read-only registers, WSTRB on CTRL, address and data
       in either order with slow answers, a read beside a write of CTRL, a lane
       with its LANE_EN bit clear taking and dropping CBs, three CBs of a TB
       taken by lane 5 before its bit is cleared and then written, counter
       clears with
       WSTRB 0000, the status queue with ``sts_ready`` held low (16 words, then
       ``desc_ready`` low), twelve REJECT_COUNT clears moved one cycle at a time
       across six rejections, and random traffic with ``ro_ready`` and
       ``sts_ready`` toggling
     - Registers, Status, Where requests meet
     - 7,657
   * - ``+test=random +seed=9`` and ``+seed=10``
     - forty random TBs, C from 1 to 12 and one in ten from 13 to 64 with
       small CBs, random K', filler, CRC16 at C = 1, bases and lanes, 15% of
       TBs with a flipped bit, gaps in the decoder streams, ``ro_ready`` and
       ``sts_ready`` high 85% of the time
     - all of the above at random
     - 10,569 and 8,897
   * - ``+test=contention +seed=11``
     - eight equal CBs starting in one cycle on eight lanes, on each bank in
       turn, whose unload times must follow round-robin lane order; on every
       lane a one-beat CB dropped (index r >= C, then a slot in discard
       state) straight after a CB that ends with its carry word, once alone
       and once behind a nine-beat carry CB while seven CBs start on its bank
       a cycle later, so that the lane waits for the crossbar when the carry
       word is due; carry words after a lone CB and between two CBs on every
       lane; an ID read and a CTRL write taken 0 to 9 cycles before a core
       reset of one or two cycles, 20 resets in all; last, CBs back to back on
       all eight lanes with the read-out held, TBs one after the other in the
       window and lane i sending CBs i, i + 8 and so on: three C = 64 TBs of
       22-beat CBs (P = 1,216, K = 1,345), where no lane may hold
       ``dec_ready`` low, three of 21-beat CBs, where every lane must, and
       C = 1 TBs of one and three beats, two per lane, at full rate
     - Crossbar, Lane, Registers, Reset rules, Decoder streams (CB size for
       full rate)
     - 18,947
   * - ``+test=repeat +seed=12``
     - TBs of C = 4, P = 976, so that every CB boundary falls inside a word,
       in which one CB comes twice: once while the TB is assembled, and six
       times after its last CB was taken (CBs 0 to 3, the same bits or
       another CB with a valid CRC24B, 0 to 100 cycles later) with the
       read-out held until the repeat is in; after each, the slot again over
       the same words (same or other CB boundaries), or another slot over the
       words held complete while the first slot completes elsewhere; a repeat
       taken four and six edges ahead of the TB's last read-out beat
       (INDEX_ERROR); a repeat after its TB retired, which waits for the
       slot's next descriptor and counts against the new TB; every later TB
       checked bit by bit with its status word, and the counters after each
       case
     - Decoder stream errors (index repeated)
     - 4,377

The twelve runs take about 12 seconds together. Twelve is the most that the
sign-off command takes, so new cases join the runs whose subject they share.

Known misses
~~~~~~~~~~~~

The interface first gave 21 beats as the smallest CB size for full lane rate.
The run ``contention`` showed every lane holding ``dec_ready`` low for one
cycle in each 21-beat CB once its input buffer was full (five cycles on each
lane over 24 CBs), on the RTL of commits c1be8e3 and 2915e9e, and none with
22 beats. The lane's CRC power also needs the cycle in which its result is
taken, so the interface now gives 22 beats, and the run checks full rate at 22
and a wait at 21.

On the RTL of commit 2915e9e, which predates the interface's reset, repeat and
overlap rules, these runs fail as well:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - first mismatch
   * - ``repeat``
     - cycle 1,640: a stale half of a CB repeated after its TB's last CB was
       taken is written into a later TB of the same slot (TB 11, read-out bit
       960). With ``+keep_going`` four of the six repeats after completion
       corrupt a later TB, one of them in another slot.
   * - ``core_reset``
     - cycle 2,134: one status word and one read-out beat are taken at edges 0
       and 1 of the reset instead of two, and the AXI readies are already low
       at the first ``axi_clk`` edge after edge 0
   * - ``axi_reset``
     - cycle 377: a read response held by ``s_axi_rready`` is withdrawn at a0
       instead of a1, and a CTRL write presented for a1 is not taken there
   * - ``review``
     - cycle 13,430: a descriptor whose overlapping TB retired by edge 27
       after it is rejected with REASON 2

Reset rules as checked
----------------------

Edge 0 of a core reset is the first ``clk`` edge that samples ``rst_n`` low,
and edge m the last. ``desc_ready``, ``ro_valid`` and ``sts_valid`` must be low
from edge 2 to edge m + 21, and ``dec_ready`` from edge 3. ``desc_ready`` and
all of ``dec_ready`` must be high at edge m + 22. The AXI readies must be low at
every ``axi_clk`` edge after the first one that follows edge 0, up to the second
``axi_clk`` edge after edge m + 20, and high at the next, unless the bench holds
a transaction or a response on that side. A status word or read-out beat taken
at edge 0 or 1 is checked as delivered, and the read-out's TB is then dropped
without a status word. A descriptor taken at edge 0 or 1 is dropped, and
decoder beats taken up to edge 2 are dropped with their CBs. An AXI transaction
with a transfer up to the first ``axi_clk`` edge after edge 0 must be answered
SLVERR, with read data 0, unless its response was already presented at that
edge. These checks are not applied to the power-up reset, since the design's
flip-flops have no defined state before it, and the bench presents no
descriptor at its first two edges.

For an AXI reset, edge a0 is the first ``axi_clk`` edge that samples
``axi_rst_n`` low. Transfers at a0 and a1 are taken as the interface says: a
transaction with a transfer up to a0 is aborted (at a0, or at a1 once a
response it had out is withdrawn), a response taken at a0 or a1 is delivered,
and a transaction whose transfers came at a1 is served after the reset. The
readies, ``s_axi_rvalid`` and ``s_axi_bvalid`` must be low from the edge after
a1 to the third ``axi_clk`` edge after the last one that samples the reset low,
and the readies high at the next.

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
response. Of two copies of a CB the bench takes the first as the one whose
report the tracker takes first. Where the copies differ it leaves the CB's P
bits in the read-out and TB_CRC_OK open, and CB_CRC_FAILS too if only one copy
fails its CRC24B, and the counters then follow the status word. A repeat that
starts after the TB is closed leaves the data as the first copy made it, so the
two outcomes of a repeat near the close are the same at the ports except for
those bits.

With e the edge that takes a TB's last read-out beat, the bench checks
INDEX_ERROR for repeats taken at edges e - 4 and e - 6 and a repeat long after
the TB retired, but not the repeats from e - 3 to e + 4, which are counted only,
nor one taken at e + 5.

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
  bound of the workload run and the full-rate CB sizes of the contention run. The round-robin order at a bank is therefore not
  checked either, since a lane that loses a turn shows only as a later
  ``dec_ready``, with no bound in the interface for it.
* Scan: ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is not
  looked at.

Mutants
-------

Two survivors of release 1.0's mutant check change no port of the top, so no
bench run can catch them, and each has a proof instead. The check draws its
mutants from the RTL, and release 1.1's RTL gave a new draw: the top's
survivor is still mutant 25, and the partition's draw has none, since the
realigner's offset gate (mutant 12 of release 1.0) is no longer drawn. Both
proofs are kept and run in ``make signoff``. The top's release 1.1 draw also
sets aside one control mutant, an SRAM clock enable of ``u_lanebank7``
stuck at 1, which only opens the gate in more cycles. ``make
mutant-proofs`` patches a copy of the RTL with the mutant, starts the original
and the mutated copy from one power-up state, any state, and proves by
k-induction that they agree at the mutated unit's ports under all inputs. The
prover is SymbiYosys with yosys-smtbmc and Yices, and its depth counts half
cycles of ``clk``. ``make mutant-proofs-selftest`` runs the same proofs on a
change that the ports do show, and passes only on a counterexample.

Mutant 25 of the top removes the core reset of the register block's
acknowledge register. The proof takes the reset controller once and the AXI
slave with the register block twice, and states that the AXI outputs and CTRL
agree from the sixth ``clk`` edge on. Its main lemma is the argument of the
reset edge tables: the slave drops a request at the first ``axi_clk`` edge
after edge 0 of a core reset, and the register block first samples its reset
low at edge 3. It assumes that each rising edge of ``axi_clk`` meets one of
every two rising edges of ``clk``, either one, as the section "Clocks and
resets" of the document "Henfield-DESEG interface" gives, that both resets are
low over the first four ``clk`` edges, which that section allows, and that
``scan_en`` is 0, as its section "Scan" gives for functional mode. Every other input is free in each
half cycle, later resets included, and the core's events and SLOTS are inputs
too. The proof passed at depth 16 in 7 seconds. Its self-test removes the core
reset of CTRL, and the proof fails on the ports.

Mutant 12 of the partition holds open the clock gate of the lane realigner's
offset registers. The proof takes the strip stage and the realigner twice,
since the strip reads the realigner's shift back, and states that the strip's
outputs, ``power_start`` and ``word_valid`` always agree, the exponent with
``power_start``, and the word with ``word_valid``. As the RTL reads, the word
can differ while it is not valid, before the first block after a reset and
after a dropped CB, whose address and slot the mutant takes up, and the lane's
output register passes them on to ``lw_addr`` and ``lw_slot``. At the top the crossbar's lane FIFO stores an entry only with
``lw_valid``, and the TB tracker reads ``lw_slot`` and ``lw_last`` only with
it. That last step was read in the RTL and is not proved. Two attempts at it
did not finish. A pair of the crossbar and the tracker, one copy fed the
lane words zeroed while not valid, with every register of the two copies
equal as the induction lemma, did not finish within its limit of 30
minutes, and split into one pair for each unit it had not passed the base
case at the first step after reset when it was stopped. Yosys's structural
equivalence of the crossbar alone, with every clock gate and flip-flop
modelled on the global clock, left 1,656 points to induction, which had not
ended after 15 minutes. The proof assumes
``scan_en`` 0 and ``rst_n`` low over the first two edges, and lets every other
input of the two units change once a cycle, at the falling edge. It passed at
depth 12 in 186 seconds. Its self-test loads the offset registers on every
token but the first of a block, so that the first word of a block takes the
previous block's offset, and the proof fails on ``power_start`` or the word,
whichever the counterexample reaches first.

The clock gates are the cell model in ``sim/``, read as written: a latch that is
open while the clock is low. Since the prover steps each phase of the clock, a
gated flip-flop takes an edge exactly when the enable was high through the low
phase before it. The cell behaves so when the enable meets its setup time,
which timing sign-off checks. The team's equivalence checker, in its mode for
designs compared after a reset, gave no answer on the register path within
300 seconds. It took the two clocks as unrelated and has no setting for their
ratio, so the open tools stand in for it here.

Bank clock gates
----------------

Each SRAM's clock passes a clock gate whose enable must be high in every
cycle in which the macro's chip enable is high, and may be high in more.
``bank_ctrl`` enables the gate with the same cycle's port use, and the
assertion ``access_clocked`` in ``sram_1rw`` checks the rule. An enable
formed a cycle ahead from the bank queue's head misses two cases of the
merge-table protocol: a half that hits the entry stored in the cycle
before, and a half that misses in the cycle after the table became full,
whose read-modify-write then reads without a clock edge. A bank queue whose
pointers are gated on their load enable alone keeps them through a core
reset.

The bank bench ``tests/power/bank_gate_tb.sv`` drives the bank ports of one
``lanebank`` with its lane idle. It sends words only with a queue credit,
keeps at most four reads outstanding, and holds a reference memory of the
bank's 1,024 rows. A half changes only its own bits in the reference, which
is the result of a merge and of a read-modify-write alike, so the bench
does not depend on the table's choice. After each case every slot is
flushed and every row is read back through the read port and compared.
Bits that the bench cannot know, such as a row whose half was in the table
at a reset, are left out until the row is written again. A row that reads
wrong is taken as read, so that each case counts only its own mismatches.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - traffic
   * - ``preload``
     - a full word in every row, the old data of the later cases
   * - ``back_to_back``
     - 64 words whose two halves come in consecutive cycles, tail or head
       first, on each SRAM, 48 of them in one stream and 16 with gaps
   * - ``table_full``
     - the table filled to its 20 entries and, in the next cycle, a half
       that misses, once per SRAM (the table refilled after a partner frees
       an entry), with reads of other rows of that SRAM granted in the cycle
       before the read-modify-write's read and in the cycle after its write
   * - ``table_full_streamed_reads``
     - the same with a read of that SRAM requested in every cycle with room
   * - ``core_reset_0`` to ``core_reset_3``
     - A flush of eight entries holds the bank with three full words queued
       behind it when a core reset of 16 cycles arrives. Before it, 0 to 3
       words queued behind a short flush move the queue pointers on. After
       it, the queued rows must read their old data, and the rows of the
       lost halves are written again, three words at a time queued behind
       a short flush.
   * - ``traffic_0``, ``traffic_512``
     - every row of one half of the bank in random order: full words,
       halves in consecutive cycles, halves up to 40 words apart and lone
       halves in four slots, with reads of the other half requested in 80%
       of the cycles

The power-up reset holds ``scan_en`` high over its first four cycles, so that
every gated register takes the reset, and the core resets of the cases keep
it low. ``tests/power/bank_gate_monitor.sv``, bound into ``bank_ctrl``, counts
per bank the cycles of each case above and the SRAM-cycles whose gate enable
is high with the chip enable low. ``make power-bench`` passes when every
read matches, no assertion fails, the monitor counts each of the four cases
at least once and it counts no SRAM clock without an access. On the RTL of
commit 2310970 it ran 14,920 cycles in under a second and counted 102 hits
after a store, 14 read-modify-writes after the table became full, 81 reads
in the cycle before and 244 in the cycle after a read-modify-write, and no
enable without an access.

``make power-bench-selftest`` runs the bench on two patched copies of the
RTL with the design's assertions off, so that only the bench's reads can
fail it. ``tests/cases/gate_early_enable.patch`` registers each SRAM's
clock enable a cycle ahead from the input register, the queue head's lookup
in the table as it stands and the read queue, and the bench must fail first
in ``back_to_back`` and also in ``table_full``.
``tests/cases/queue_gate_no_reset.patch`` gates the queue's pointers and
count on their load enables alone, and the bench must fail first in a core
reset case. On commit 2310970 the first lost all 64 words of
``back_to_back`` and the 4 aimed read-modify-writes of ``table_full``. The
second failed first in ``core_reset_1``, whose reset left the write pointer
at 1 with the read pointer at 0, as a probe of the pointers showed by hand.
The reset of ``core_reset_0`` left both at 0, where the patched queue
agrees with the real one. The streamed pass of ``table_full`` does not fail
on the first patch, because its queued reads keep the SRAM's early enable
high in the read-modify-write's read cycle.

``make power-reach`` runs every entry of the table in section Runs with the
monitor bound into all eight banks. On the RTL of commit 2310970 every run
passed, and only these counts were not zero (total, per bank 0 to 7):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - hit after store
     - read-modify-write after the table became full
     - read before, after a read-modify-write
   * - ``outoforder``
     - 0
     - 5 (5 0 0 0 0 0 0 0)
     - 8 (2 2 0 0 2 2 0 0), 37 (1 2 6 8 2 2 8 8)
   * - ``axi_reset``
     - 4 (1 0 0 1 0 0 0 2)
     - 0
     - 0
   * - ``errors``
     - 5 (0 1 0 0 0 1 2 1)
     - 0
     - 0
   * - ``review``
     - 8 (1 1 0 0 0 4 2 0)
     - 0
     - 0
   * - ``registers``
     - 1 (1 0 0 0 0 0 0 0)
     - 0
     - 0
   * - ``random +seed=9``
     - 5 (1 0 1 2 1 0 0 0)
     - 0
     - 0
   * - ``random +seed=10``
     - 11 (3 1 1 1 0 3 0 2)
     - 0
     - 0

No run had an SRAM clock enabled without an access. The bench thus reaches
the full-table case only in ``outoforder`` and only in bank 0, and ``review``
has no hit after a store in bank 2. The same runs on the early-enable patch,
by hand and with the design's assertions off, failed in ``axi_reset``,
``errors``, ``review``, ``registers`` and both ``random`` runs and passed in
``outoforder``. With the assertions on, ``outoforder`` failed only by five
``access_clocked`` failures, in bank 0 and in the cycles of the five cases
counted above, so the bench's data check does not see the full-table case
there. On the queue patch the
``core_reset`` run passed, and only ``outoforder`` failed, from a write
pointer left unknown by the power-up reset rather than from a core reset.

Metal-only ECO of the top
-------------------------

The metal-only ECO's change, the read-out and status fields held at zero
while their valid is low, is tested by a patch on a copy of the bench
(``eco/tb.patch``), since the bench itself is locked. The patch adds one
check that runs in every ``clk`` cycle of every run from the second edge of
the power-up reset on, and that no later reset turns off: while
``ro_valid`` is 0, ``ro_last``, ``ro_tb`` and ``ro_bytes`` must be exactly
zero, and while ``sts_valid`` is 0, ``sts_data`` must be, where an unknown
or high-impedance bit is a miss. Each run prints how many idle cycles it
checked on each interface and after how many core and AXI resets.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - must see
   * - ``metal-bench``
     - the twelve runs of the sign-off bench, with their plusargs and
       seeds, on the RTL with ``eco/rtl.patch``
     - every run passes, checks idle cycles on both interfaces, and checks
       after every reset that the bench counts
   * - ``metal-bench-selftest``
     - the same runs on the RTL without the patch
     - every run fails, on the idle-field check alone
   * - ``xprop-metal``, ``xprop-metal-selftest``
     - the four-state reset check with the changed fields among the
       outputs that must be known after reset (``eco/xprop.patch``), on
       the patched and the unpatched RTL
     - passes on the patched RTL, fails on the unpatched one

In the sign-off configuration ``deseg-metal-eco`` the patched bench is the
bench, and mutants and coverage are drawn from the patched RTL (run r25:
29 of 30 mutants and 20 of 20 in control logic caught, survivor 25 as in
the base's draw; coverage 97.5% of lines and 95.7% of branches). The
bench's own runs reach both valids low in every run (between 377 and 11,040
idle read-out cycles and between 2,516 and 18,795 idle status cycles per
run). In Verilator, which sign-off uses and which has no unknown values, a
missing gate on a bit that traffic rarely sets is caught only by a run
that sets it: ``sts_data[17]`` is set only in the run ``errors``.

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

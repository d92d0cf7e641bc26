Henfield-DESEG plan
===================

Henfield-DESEG is the downlink transport-block desegmenter of the NR handset
modem. It takes the code blocks (CBs) of eight LDPC decoder cores, strips their
filler bits, checks their CRC24B, writes each CB at its bit offset into a
512-kbit reorder window, combines the CB residues into the transport block (TB)
CRC, and streams each complete TB to the downlink data mover. CBs of a TB may
finish in any order and on any lane.

The design runs at 1.0 GHz on ASAP7. It is built as eight identical hardened
partitions ``lanebank`` (instances ``u_lanebank0`` to ``u_lanebank7``) under the
top level ``deseg``. Each partition holds one decoder lane and one buffer bank
of four 256 x 64 SRAMs. The top holds the write crossbar, the descriptor and
completion tracker, the CRC combiner, the read-out sequencer and the AXI4-Lite
registers. What is seen at the ports and registers is specified in the document
"Henfield-DESEG interface" and is not repeated here. This plan gives the units,
the internal protocols, clocking, test, memories and the floorplan, with the
sizes and margins that follow from them. Figures marked as estimates are
replaced by measured ones as the runs produce them.

Data format
-----------

TB bits, CB sizes and the CRC selection follow TS 38.212, sections 5.1, 5.2.2
and 7.2.1. For a TB of C CBs with CB size K' (without filler) and K (with
filler), each CB carries P payload bits, P = K' - 24 when C > 1 and P = K' when
C = 1. CB r occupies TB bits r·P to r·P + P - 1. The TB's data and CRC bits
total B = C·P, and its A = B - L data bits are read out, with L = 24 for CRC24A
and L = 16 for CRC16. Descriptor checks keep C·P within 524,288 bits, C within
64 and, for C > 1, P at 64 or more, so a window word holds bits of at most two
CBs.

Window word w holds TB bits 64w to 64w + 63, counted from the TB's base word,
with bit 0 at the LSB. Word addresses wrap modulo 8,192. The 13-bit word
address is split as follows.

.. list-table::
   :header-rows: 1

   * - address bits
     - selects
   * - [2:0]
     - bank, which is the partition number
   * - [12:3]
     - bank row (``bw_row``, ``rd_row``)
   * - [4:3]
     - SRAM within the bank (row bits [1:0])
   * - [12:5]
     - SRAM address (row bits [9:2])

Consecutive words therefore rotate over the eight banks, and consecutive rows of
one bank rotate over its four SRAMs.

A CB starts at TB bit o = r·P, at bit s = o mod 64 of word BASE + o/64. Its
words are of three kinds:

* a head half, bits s to 63 of the first word, when r > 0 and s is not 0,
* a tail half, bits 0 to t - 1 of the last word, t = (o + P) mod 64, when
  r < C - 1 and t is not 0,
* full words otherwise. The first word of CB 0 and the last word of CB C - 1
  are always full, the latter zero-padded above the TB's last bit.

The split of a half is s or t, always between 1 and 63. Halves travel
zero-padded. The tail half of CB r - 1 and the head half of CB r share one word
and one split.

Units
-----

.. list-table:: Partition ``lanebank``
   :header-rows: 1

   * - unit
     - work
   * - ``lane_rx``
     - two-entry skid buffer, so that ``dec_ready`` is a register output, with
       the LANE_EN bit stored beside each beat as it is taken
   * - ``lane_params``
     - the lane's copy of the 16-entry slot table (base, P, K, C, B, CRC16
       flag, valid, discard), written by the parameter broadcast
   * - ``lane_strip``
     - beat count, filler removal, ``dec_last`` check, LANE_EN handling
   * - ``lane_crc``
     - 64-bit-parallel CRC24B check and CRC24A or CRC16 residue
   * - ``lane_power``
     - x^d mod g24A for the CB, one exponent bit per cycle
   * - ``lane_realign``
     - funnel shifter by s with a one-word carry register, word addresses,
       head and tail halves
   * - ``lane_out``
     - credit-based sender to the crossbar and the CB report
   * - ``bank_queue``
     - 4-entry first-word-fall-through queue of crossbar words, with credits
   * - ``bank_ctrl``
     - one-cycle write path, read-modify-write, flush, read-out port
   * - ``bank_merge``
     - the merge table, ``MERGE_DEPTH`` entries, inside ``bank_ctrl``
   * - ``sram_1rw``
     - wrapper of ``fakeram_256x64``, four instances in ``bank_ctrl``
   * - ``clock_gate``
     - wrapper of the ICG cell ``ICGx1_ASAP7_75t_R``, test enable ``scan_en``

The lane and the bank of one partition do not connect to each other. The
lane's words go to the top's crossbar, and the bank's words come from it.

.. list-table:: Top ``deseg``
   :header-rows: 1

   * - unit
     - work
   * - ``reset_ctrl``
     - core reset stretch and pipeline, AXI reset registers
   * - ``xbar``
     - eight lane FIFOs, eight round-robin bank arbiters with the flush as a
       ninth requester, 8:1 word multiplexers, output registers, last-word
       grant notices
   * - ``tb_tracker``
     - descriptor intake and checks, 16-slot table, parameter broadcast,
       report queues, completion, flush sequencing, retirement, status queue
   * - ``crc_combine``
     - R·y mod g24A per CB, one product per cycle, accumulated per slot
   * - ``readout``
     - completion-order queue, two window words per cycle, 128-bit beats
   * - ``axil_regs``
     - AXI4-Lite slave in the ``axi_clk`` domain (CTRL and the counters are in
       the ``clk`` domain)

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - size
     - reason
   * - lane FIFO at the crossbar
     - 8 words
     - seven cycles of arbitration slip when eight lanes start on one bank,
       plus the credit loop
   * - bank queue
     - 4 words
     - covers the three-cycle credit loop from the crossbar's output register
   * - report queue per lane, at the top
     - 2 reports
     - a report waits only for its CB's last-word grant
   * - read requests per bank
     - 4 outstanding
     - covers a round trip of up to 16 cycles at one read per bank every
       fourth cycle
   * - merge table per bank
     - ``MERGE_DEPTH`` = 20, 8 to 20 allowed
     - the largest allowed, nearest the partition's size estimate after trial
       synthesis (run r02)
   * - TB slots
     - 16
     - 4-bit slot field
   * - status queue
     - 16 words
     - one per slot, ``desc_ready`` low while full

``deseg`` instantiates ``lanebank`` with its default ``MERGE_DEPTH``.

Write pipeline
--------------

A beat goes from the decoder port to its SRAM write in the cycles below, when no
other lane competes for the bank. Cycle 0 is the cycle in which the beat is
taken.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - lane
     - beat taken into the ``lane_rx`` register
   * - 1
     - lane
     - slot parameters read, beat count and filler mask, first stage of r·P
   * - 2
     - lane
     - second stage of r·P, s = r·P mod 64, first word BASE + r·P/64,
       exponent d = B - r·P - P
   * - 3
     - lane
     - funnel shift by s with the carry word, word address, output register
       toward the crossbar
   * - 4
     - top
     - lane FIFO register
   * - 5
     - top
     - bank arbitration, multiplexer, crossbar output register
   * - 6
     - bank
     - queue bypass, bank input register
   * - 7
     - bank
     - table search, merge, SRAM address and data, SRAM write at the end of
       the cycle

The product r·P is formed once per CB, from the first beat's index. Every beat
passes the same four lane cycles, so the first beat does not wait longer than
the others. A word is complete when the beat that holds its last bit is
taken, and the latency counts from that beat to the word's SRAM write. The
crossbar registers each lane word on arrival, so that every partition output
lands in a top register, and arbitrates in the next cycle. The latency is
therefore 8 cycles against the limit of 10, and ``make latency`` measures 8 on
an idle design. A half that is stored
in the merge table is written later, when its partner or the flush arrives, and
is not counted.

The carry register holds the CB's last partial word after the last beat, and
the lane sends it in the next cycle with ``dec_ready`` low.

The CRC, residue and power run beside the data path. The CB report leaves the
lane after the CB's last word, once its residue and power are ready.

Partition ports
---------------

All partition ports are on ``clk``. Every output is a register output, and every
input lands on a register, except ``clk``, ``rst_n`` (which goes into its own
register and clears ``dec_ready`` a cycle ahead of it) and ``scan_en`` (which
goes to the clock gates' test enables). Pulses
are one cycle wide. The partition has 258 input and 229 output signal pins.

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - pipelined core reset from the top
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - the partition's two chains, ``scan_out`` tied low in RTL
   * - ``lane_en``
     - 1
     - in
     - this lane's CTRL.LANE_EN bit

.. list-table:: Decoder stream, straight from the top's ports
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dec_valid``, ``dec_ready``
     - 1, 1
     - in, out
     - beat handshake
   * - ``dec_data``
     - 64
     - in
     - beat
   * - ``dec_tb``
     - 4
     - in
     - slot
   * - ``dec_index``
     - 6
     - in
     - CB index r
   * - ``dec_last``
     - 1
     - in
     - last beat of the CB

.. list-table:: Parameter broadcast, the same to every lane
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``prm_valid``
     - 1
     - in
     - pulse
   * - ``prm_op``
     - 2
     - in
     - 0 clear (slot free), 1 set TB valid, 2 set discard, 3 close (every
       CB accepted)
   * - ``prm_slot``
     - 4
     - in
     - slot
   * - ``prm_base``
     - 13
     - in
     - first window word
   * - ``prm_count``
     - 7
     - in
     - C
   * - ``prm_payload``
     - 14
     - in
     - P
   * - ``prm_size``
     - 14
     - in
     - K
   * - ``prm_crc16``
     - 1
     - in
     - TB uses CRC16
   * - ``prm_length``
     - 20
     - in
     - B = C·P

.. list-table:: Lane words to the crossbar, sent only with a credit
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``lw_valid``
     - 1
     - out
     - pulse per word
   * - ``lw_addr``
     - 13
     - out
     - window word address
   * - ``lw_data``
     - 64
     - out
     - word, halves zero-padded
   * - ``lw_kind``
     - 2
     - out
     - 0 full, 1 head half (bits split to 63), 2 tail half (bits 0 to
       split - 1)
   * - ``lw_split``
     - 6
     - out
     - split of a half
   * - ``lw_slot``
     - 4
     - out
     - slot
   * - ``lw_last``
     - 1
     - out
     - last word of its CB
   * - ``lw_credit``
     - 1
     - in
     - pulse, one lane FIFO entry freed

.. list-table:: CB reports to the tracker, sent only with a report credit
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rep_valid``
     - 1
     - out
     - pulse per CB
   * - ``rep_slot``, ``rep_index``
     - 4, 6
     - out
     - slot and r
   * - ``rep_words``
     - 1
     - out
     - the CB sent words, the last with ``lw_last``
   * - ``rep_discard``
     - 1
     - out
     - CB dropped, slot in discard state, or with ``rep_index_error`` slot
       closed
   * - ``rep_index_error``
     - 1
     - out
     - r >= C, CB dropped, or with ``rep_discard`` slot closed
   * - ``rep_length_error``
     - 1
     - out
     - ``dec_last`` early or late, CB written
   * - ``rep_cb_ok``
     - 1
     - out
     - CRC24B check passed, 1 when C = 1
   * - ``rep_residue``
     - 24
     - out
     - R_r (CRC16 remainder in bits [15:0] when ``prm_crc16``)
   * - ``rep_power``
     - 24
     - out
     - y_r = x^d mod g24A, 1 when C = 1
   * - ``rep_credit``
     - 1
     - in
     - pulse, one report queue entry freed

.. list-table:: Bank words from the crossbar
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``bw_valid``
     - 1
     - in
     - pulse per word
   * - ``bw_row``
     - 10
     - in
     - bank row
   * - ``bw_data``
     - 64
     - in
     - word or half
   * - ``bw_kind``
     - 2
     - in
     - 0 full, 1 head half, 2 tail half, 3 flush of slot ``bw_slot``
   * - ``bw_split``
     - 6
     - in
     - split of a half
   * - ``bw_slot``
     - 4
     - in
     - slot
   * - ``bw_credit``
     - 1
     - out
     - pulse, one bank queue entry freed

.. list-table:: Flush acknowledge and read-out port
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``fack_valid``, ``fack_slot``
     - 1, 4
     - out
     - pulse after every table entry of the slot has been written
   * - ``rd_valid``, ``rd_row``
     - 1, 10
     - in
     - read request of one bank row
   * - ``rdd_valid``, ``rdd_data``
     - 1, 64
     - out
     - read data, in request order

Lanes
-----

A lane looks up the slot of each new CB in its parameter copy and acts on the
first row below that applies.

.. list-table::
   :header-rows: 1

   * - condition
     - lane action
     - report
   * - LANE_EN bit clear, as taken with the CB's first beat
     - takes and drops every beat
     - none
   * - slot free
     - waits with ``dec_ready`` low, which blocks the lane
     - none
   * - slot in discard state
     - takes and drops the CB through ``dec_last``
     - ``rep_discard``
   * - slot closed
     - takes and drops the CB through ``dec_last``
     - ``rep_discard`` and ``rep_index_error``, sent at the first beat
   * - slot valid, r >= C
     - takes and drops the CB through ``dec_last``
     - ``rep_index_error``
   * - slot valid, r < C
     - writes the CB
     - ``rep_words``, CRC result, residue, power

The lane follows CB boundaries even while it drops beats. A lane whose LANE_EN
bit rises in the middle of a CB keeps dropping through that CB's ``dec_last``.
A CB has ceil(K/64) beats. On an early ``dec_last`` the lane completes the CB
with zero beats, holding ``dec_ready`` low. On a late one it ends the CB at the
count and drops the further beats through ``dec_last``. Both are reported with
``rep_length_error``.

The valid bit of a slot copy is set by the broadcast and cleared at retirement,
so a CB that arrives before its descriptor's broadcast waits instead of using an
old base. The top passes a report that has ``rep_words`` to the tracker only
when the crossbar has granted the lane's next last word at its bank arbiter.
Reports and last words of one lane are both in order, so they pair up one to
one. Reports without words pass at once.

Merge-table protocol
--------------------

Each bank takes at most one queue entry per cycle and acts on it in cycle 6.

.. list-table::
   :header-rows: 1

   * - entry
     - merge table
     - action
   * - full word
     - not searched
     - written
   * - half
     - entry on the same row with the opposite side (hit)
     - written as the OR of the two halves, entry freed
   * - half
     - no hit, free entry
     - stored, nothing written
   * - half
     - no hit, table full
     - read-modify-write
   * - flush of slot s
     - every entry of slot s
     - one read-modify-write per entry, entries freed, then ``fack``

A table entry holds the row, the half's data, its split, its side (head or
tail) and its slot. A half whose row matches only an entry of its own side is a
miss. The slot is not compared, because the regions of slots that are not free
never share a word.

A read-modify-write reads the SRAM word in one cycle and writes it in the next.
It replaces only the half's own bits, bits split to 63 for a head and bits 0
to split - 1 for a tail, and keeps the other bits of the word that it read.
This holds for flush writes too. OR is used only to merge two halves, which are
both zero-padded. The bank takes no queue entry in the write cycle. A later half
of the same word then misses and is stored or written the same way, so no order
of arrival leaves a half unwritten.

Flush and completion
~~~~~~~~~~~~~~~~~~~~

A CB is accepted when the crossbar's bank arbiter grants its last word. When
every index 0 to C - 1 of a slot has been accepted and its C products have been
accumulated, the tracker closes the slot, one slot at a time. It broadcasts
"close", after which the lanes drop new CBs of the slot, and waits until every
CB of the slot that a lane had started before has had its last word granted
and its report taken. A decoder that repeats an index can have such a CB in
progress. The tracker follows these CBs from their first word at the crossbar
to their report, four records per lane, since a lane has at most two CBs with
open reports and two reports waiting at the top. The tracker then sends a
flush for the slot to all eight banks, one flush at a time. The flush is a ninth requester of each bank arbiter and goes
through the same output register and bank queue as the words. Lane FIFOs are
granted in order, so the flush reaches each bank behind every word of the TB. A
bank holds the flush at the head of its queue until it has written every entry
of the slot, then answers with ``fack``. A flush that finds no entry is answered
at once. The TB is complete when all eight banks have answered, and it joins the
read-out order.

Lanes never wait for a partner half, only for bank bandwidth, so no order of CB
completion can deadlock. A shallow table costs read-modify-write cycles when CBs
finish far out of order.

Read-out and forced reads
~~~~~~~~~~~~~~~~~~~~~~~~~

``readout`` reads the complete TB at the head of the completion order, two words
per cycle. Word 2j comes from bank (BASE + 2j) mod 8 into ``ro_data[63:0]`` and
word 2j + 1 from the next bank into ``ro_data[127:64]``. It reads ceil(A/64)
words, keeps at most four reads outstanding per bank, and forms the beats in
order. Each bank answers its reads in request order from a 4-entry request
queue.

A read takes its SRAM in a cycle in which the write side does not use that SRAM.
Once the oldest read has waited four cycles it takes its SRAM in the next cycle
that is not the write cycle of a read-modify-write, and the write side holds for
that cycle. A read therefore waits at most five cycles, and a read-modify-write
always merges into the word that it read, because nothing else uses the SRAM
between its two cycles.

Retirement
~~~~~~~~~~

When the last read-out beat of a TB has been taken, the tracker broadcasts a
clear of the slot once the parameter bus is free, one slot at a time, the lowest
first, and waits the fixed number of cycles in which every lane applies it. The TB then retires: its status word is queued, the slot is free and
its SLOTS bit clears. A descriptor for the slot may follow at once, because no
lane still holds the old parameters and the read-out no longer uses the region.

CRC scheme
----------

All CRCs use the generators of TS 38.212, section 5.1, with a zero initial
value, no final inversion, and bit 0 of a CB entering first.

.. list-table::
   :header-rows: 1

   * - CRC
     - generator
     - taps
     - use
   * - CRC24A
     - x^24+x^23+x^18+x^17+x^14+x^11+x^10+x^7+x^6+x^5+x^4+x^3+x+1
     - 0x864CFB
     - TB CRC
   * - CRC24B
     - x^24+x^23+x^6+x^5+x+1
     - 0x800063
     - CB CRC, C > 1
   * - CRC16
     - x^16+x^12+x^5+1
     - 0x1021
     - TB CRC, C = 1 with the CRC16 flag

``lane_crc`` works on 64 bits per cycle. A message whose length is not a
multiple of 64 is aligned to end on a beat boundary with leading zeros, which
leave a zero-initialised CRC unchanged.

For C > 1 the lane runs CRC24B over all K' bits of the CB, and the check passes
when the remainder is zero. The residue R_r is the CRC24A remainder of the CB's
P payload bits. The lane may take it over the K'-aligned stream with the 24
CRC24B bits set to zero, which gives R_r·x^24 mod g24A, and then multiply by
x^-24 mod g24A, a constant 24 x 24 matrix, so that both CRCs share one aligner.

The TB's B bits are the CB payloads in index order, so the CRC24A remainder of
the TB is the sum of R_r·y_r mod g24A over all CBs, with y_r = x^d mod g24A and
d = (C - 1 - r)·P = B - r·P - P. ``lane_power`` forms y_r from the most
significant exponent bit down. Each step squares the value, a fixed linear map
modulo g24A, and multiplies by x when the bit is set. With d below 2^20 it takes
at most 20 cycles, which fits within the shortest CB that NR segmentation gives
for C > 1 (about 1,930 bits, 31 beats). A lane that meets a shorter CB holds the
next CB's first beat until its power is done.

``crc_combine`` multiplies R_r by y_r modulo g24A and adds the product into the
slot's 24-bit accumulator, one product per cycle. A report with a repeated index
is not combined. The TB's CRC passes when the accumulator is zero after all C
products.

For C = 1 the residue is the remainder of all K' bits by CRC16 (flag set) or
CRC24A, the power is 1, and the check is again a zero accumulator.

Descriptor tracking
-------------------

``tb_tracker`` takes one descriptor at a time and holds ``desc_ready`` low for
up to 32 cycles while it checks and broadcasts it. The checks, their order and
their REASON codes are those of "Henfield-DESEG interface", section Descriptor.
C·P is formed by a two-stage multiplier. The overlap check compares the new
region with that of one slot per cycle, over the 16 slots, and records which
slots overlap. At the decision only those that still hold a TB count, so a
slot that retires during the scan does not reject the descriptor. Two regions of N1
and N2 words at bases b1 and b2 (N = ceil(C·P/64)) share a word when
(b2 - b1) mod 8,192 < N1 or (b1 - b2) mod 8,192 < N2.

.. list-table:: Slot states
   :header-rows: 1

   * - state
     - entered
     - left
   * - free
     - reset, retirement, discard done
     - descriptor accepted, or rejected for a reason other than slot busy
   * - active
     - descriptor accepted, broadcast "set TB valid"
     - every index accepted and combined
   * - closing
     - broadcast "close", when no other slot is closing, in order of
       readiness
     - every CB that a lane started before the close reported
   * - flushing
     - flush sent, when no other flush is in flight, in order of readiness
     - eight flush acknowledges
   * - complete
     - joins the read-out order
     - last read-out beat taken
   * - retiring
     - broadcast "clear"
     - every lane has applied it, status queued
   * - discard
     - rejected with C > 0, broadcast "set discard"
     - C discard reports, broadcast "clear", status queued

A descriptor rejected as slot busy leaves the slot alone and queues its status
word at once. One with C = 0 also gets its status word at once and leaves the
slot free. Per slot the tracker keeps the parameters, a 64-bit mask of
accepted indices, the count of failed CRC24B checks and the INDEX_ERROR and
LENGTH_ERROR flags.

Resets
------

``rst_n`` is registered in ``reset_ctrl`` and stretched, so that the internal
core reset stays asserted for at least 16 ``clk`` cycles after any low sample,
however short the pulse. The input register is the port's only load, so no
path runs from the port into either clock domain, and every use of the reset
comes from a register. The stretched reset then runs down a pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - logic reset by it
   * - 1
     - ``rst_n`` input register
     - none; its output stops the handshakes of ``desc_ready``,
       ``sts_valid``, ``ro_valid`` and the AXI slave's readies
   * - 2
     - stretched core reset
     - top ``clk`` logic: crossbar, tracker, combiner, read-out
   * - 2
     - partition reset register in the top, from stages 1 and 2
     - drives ``lanebank`` port ``rst_n``, which also clears ``dec_ready``
   * - 3
     - input register in ``lanebank``
     - lanes and banks
   * - 3
     - copy in the top, delayed to match
     - CTRL and the counters, the AXI slave's view of the core reset

When ``rst_n`` is first sampled low at edge t, the ports take their last
transfers at edge t + 1 (``dec_ready`` at t + 2, the AXI slave at the first
``axi_clk`` edge after t), the top's logic is cleared at edge t + 2, and the
partitions and the register block at edge t + 3. Every port's handshake thus
stops at least one edge before the logic behind it is reset, and the
transfers taken up to then are delivered or dropped as "Henfield-DESEG
interface" says. Words and credits in flight
between the stages are dropped everywhere, because every stage sees the reset
for at least 16 cycles together. Every port holds ready low until the last
stage has left reset, so ``desc_ready`` stays low until every partition runs.

The core reset clears CTRL, so every lane comes up with LANE_EN clear and takes
and drops every beat. The decoder cores are not reset with the block. Software
sets each lane's bit once its decoder holds no blocks of dropped TBs and before
it sends new descriptors.

``axi_rst_n`` is registered twice in the ``axi_clk`` domain, and the first
register is the port's only load. Its output resets the slave at the next
``axi_clk`` edge, at which the readies are still high, so the slave keeps a
transfer taken there as the start of a new transaction. The second register
holds the readies low for one more edge after the slave leaves reset. The
AXI slave also receives the delayed core reset copy through an ``axi_clk``
register. From the ``clk`` edge after the one that samples ``rst_n`` low it
counts the core as down, holds its ready outputs low from the next ``axi_clk``
edge on and answers every open transaction with SLVERR. The register block
behind it is reset a cycle after the rest of the top, so the slave never takes
a transfer while that block is in reset. Requests to the core and answers back use a
four-phase level handshake. The slave raises a request only while the answer
is low, and drops it when the answer rises or when an AXI reset arrives, so a
reset on either side never leaves a stale answer that a later access could
take.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``axi_clk``
     - ``axi_clk``
     - 2.0 ns, a clock of its own on its port, in phase with ``clk``
     - 10 ns, in phase with ``clk``

``axi_clk`` is divided outside the block. Its rising edges coincide with rising
edges of ``clk``, so the two clocks are timed together and no path between them
is asynchronous. The integrator delivers ``axi_clk`` within 40 ps of its ``clk``
edge at the ports. Sign-off applies this skew as source latency of ``axi_clk``,
40 ps early and 40 ps late, besides the clock uncertainty. The constraints
define ``axi_clk`` as a clock on its port at twice the period of ``clk`` rather
than as a generated clock, because the timer replaces a generated clock's
source latency by the latency it measures from the master, which would drop
the skew. The sign-off configuration names the two clocks as related. Paths between the
domains are single-cycle paths of the faster clock and need no exception.

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 5% OCV, 30 ps setup uncertainty and 8 ps hold uncertainty. In ``func``
mode ``scan_en`` is held at 0. In ``shift`` mode both clocks run at 100 MHz,
the scan ports have 4.0 ns budgets, and ``scan_en`` is timed like them, since
it switches between the last shift edge and the capture edge. The partition
gives it 5.0 ns at its pin, because the top's buffer tree lies between the top
port and that pin.

Registers with enables are clock-gated through ``clock_gate``, whose test
enable is ``scan_en``, so every flip-flop is clocked during shift. Each
partition has its own clock tree from its ``clk`` pin in the middle of the pin
edge. The top's ``clk`` tree runs along the spine to the top logic and the eight
partition clock pins, with each partition's insertion delay taken from its
timing model. The ``axi_clk`` tree feeds only ``axil_regs`` and starts from the
pin beside ``clk``. Both trees are timed with propagated clocks.

Because the ``clk`` tree waits for the partitions' own trees, its top-level
registers are clocked about 350 ps after the port at SS, while the 90
``axi_clk`` registers need only a two-level tree of about 120 ps. The two
clocks must reach their registers together, since paths between them are
single-cycle paths, so a chain of the tree's buffers is inserted behind the
``axi_clk`` port until the mean arrival of its registers is within half a
buffer delay of that of the ``clk`` registers. The chain is of the same SLVT
buffers as the trees, so the two clocks stay matched at FF.

The tree builder balances each partition by its model's late clock-tree
figure, the arrival at its latest register or SRAM, and leaves the
partitions' pins up to 25 ps apart and some 10 ps either side of that balance
from one placement to the next. A chain of up to three tree buffers ahead of
each partition's clock pin therefore lands the pin at one arrival at SS: the
mean arrival at the top's flip-flops less the partition's mean flip-flop
latency, which the partition's views session at SS writes beside its Liberty
views (``lanebank_clock.txt``). Each buffer of the chain takes the drive and
threshold (SLVT, LVT or RVT) that land its pin nearest that arrival.

A decoder input's budget runs from a top register's late arrival to the
partition's early one, and 5% OCV on both sides of about 400 ps of tree
takes about 40 ps from it. Each partition's pin is therefore moved from that
arrival by its decoder inputs' hold at FF, measured once the chain is built:
up to 18 ps later where hold is to spare, on the long wires to the eastern
partitions, and up to 15 ps earlier where hold is short, on the western
ones, which saves hold buffers that cost about twice their delay in setup at
SS. The top's repair takes each lane's decoder inputs with their budget
raised by its partition's lead, because flat timing counts the budget from
the mean of all registers, which moves with the partitions. The two bounds
keep the port registers of both levels within the 30 ps skew target in flat
timing. Hold buffers and the decoder input port buffers of the top are SLVT.
Inside the partition the register that drives ``dec_ready`` is clocked one
tree level early, since its own input has over 100 ps to spare.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops
     - clock
   * - 2i and 2i + 1
     - partition ``u_lanebank<i>``, split into two chains of equal length
     - ``clk``
   * - 16
     - top ``clk`` flip-flops
     - ``clk``
   * - 17
     - top ``axi_clk`` flip-flops
     - ``axi_clk``

Chains are stitched after placement in placement order, the partition chains in
the partition's own build. The AXI-domain flip-flops are kept on a chain of
their own so that every chain lies on one clock tree, and hold in shift is
timed within one tree. The RTL ties ``scan_out`` low.

Memories
--------

The window is held in 32 ``fakeram_256x64`` macros, four per bank. Bank b's
SRAM k holds rows with row bits [1:0] = k.

.. list-table:: ``fakeram_256x64``
   :header-rows: 1

   * - item
     - value
   * - size
     - 16.72 x 42 µm, 702.24 µm²
   * - signal pins
     - 139 on M4, all along one 42 µm side (64 data in, 64 data out, 8
       address, write enable, chip enable, clock)
   * - read
     - data valid in the cycle after the access, 218 ps after the clock
   * - setup
     - 50 ps
   * - power in IR-drop analysis
     - 3 mW

The macro has one timing model, used at every corner, so figures of paths
through an SRAM are estimates. The installed behavioural model ORs each write
into the stored word. The window reuses its words for every new TB, so with that
model a reused word would read as old OR new data. The project therefore keeps
its own plain-write model of the macro for simulation, and sign-off names it as
the macro's model. That model also drives the read data unknown after a write
or an idle cycle, so that no logic relies on read data beyond the cycle after
the read.

Floorplan
---------

Die and partitions
~~~~~~~~~~~~~~~~~~

The die is a 354.618 x 374.760 µm rectangle with the partitions in two rows of
four, lanes 0 to 3 in row 0 (south) and lanes 4 to 7 in row 1 (north), west to
east.
Coordinates are those of each object's lower-left corner, measured from the
die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - object
     - x (µm)
     - y (µm)
     - orientation
   * - lanes 0 to 3
     - 10.368, 96.768, 183.168, 269.568
     - 10.260
     - R0
   * - lanes 4 to 7
     - 10.368, 96.768, 183.168, 269.568
     - 231.660
     - MX
   * - spine
     - 0 to 354.618
     - 143.100 to 231.660
     -

Each partition is 74.628 x 132.840 µm (section Partition area) with its
signal-pin edge on its north side. Row 1 copies are mirrored about the x axis,
so every pin edge faces the spine and the west-to-east pin order is the same
in both rows. The columns step by 86.4 µm, a multiple of the 0.432 µm grid
common to the sites and the M3 and M5 tracks, so the vertical channels
between partitions are 11.772 µm wide. The floorplan script stops if a
channel is wider than 12 µm.

Partition
~~~~~~~~~

The four SRAMs stand in two stacks of two, abutted, in the two corners away from
the pin edge and flush with the core edges. The western stack (x = 0) is
mirrored (MY), and the eastern stack (x = 58.28 µm) is not, so both pin sides
face a central channel 41.56 µm wide that holds the bank logic. Each stack
covers y = 0 to 84 µm. Halos of 2 µm are set explicitly on the stacks' open
sides. The lane logic lies in the band along the pin edge, y = 86 to 135 µm.

Signal pins are on M5 along the pin edge, on every second track, in this order
from west to east: decoder stream, lane words and credit, CB reports, parameter
broadcast, clock, reset, scan and ``lane_en``, bank words and credit, flush
acknowledge, read-out port. The decoder pins at the west end shorten the long
decoder-stream wires, and the bank groups sit over the central channel. Power
pins are on M6.

Pins of the top
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placement
   * - west
     - ``dec_*``, 616 pins
     - M6
     - within the spine, lane 0 at the south, in core order, every second
       track (78.8 µm)
   * - east
     - ``ro_*``, 140 pins
     - M4
     - within the spine, every second track (13.4 µm)
   * - north
     - ``desc_*``, ``sts_*``, ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,
       ``axi_rst_n``, ``scan_*``, 247 pins
     - M7
     - centred on the die, every second track (31.6 µm)
   * - south
     - none
     -
     -

Spine and channels
~~~~~~~~~~~~~~~~~~

The spine holds the top's logic and all top routing that runs east and west,
because the partitions use M1 to M6 and M7, the top's only layer above them,
runs north and south. The crossbar sits at the spine's centre, with each bank's
arbiter and multiplexer on its bank's side. The tracker, the combiner and the
report queues sit just east of the crossbar, the read-out at the east end next
to the ``ro_`` pins, and ``reset_ctrl`` and ``axil_regs`` under the north pins.
A lane-to-bank word thus crosses at most half the spine in each of its two
registered stages. The decoder streams run east in the spine on M6 from the
west pins to each partition's decoder pins. North-edge nets reach the spine on
M7 over row 1. The channels hold no planned logic. They keep the partitions'
edges apart and leave room for repeaters and power connections.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (nm)
     - partition
     - top
   * - M1
     - vertical
     - 36
     - cell pins, power rails
     - cell pins, power rails
   * - M2
     - horizontal
     - 7 tracks per 270 nm row
     - signals, power rails
     - signals, power rails
   * - M3
     - vertical
     - 36
     - signals
     - signals
   * - M4
     - horizontal
     - 48
     - signals, SRAM pins
     - east-west spine routing, east pins
   * - M5
     - vertical
     - 48
     - signals, signal pins, power straps
     - signals, power straps
   * - M6
     - horizontal
     - 64
     - signals, power straps and pins
     - east-west spine routing, long decoder wires, west pins
   * - M7
     - vertical
     - 64
     - not used
     - north-south routing over the partitions, north pins
   * - M8
     - horizontal
     - 80
     - not used
     - power mesh
   * - M9
     - vertical
     - 80
     - not used
     - power mesh, bump connection

Power grid
~~~~~~~~~~

In a partition, power runs on M1 and M2 rails along the cell rows, M5 vertical
straps and M6 horizontal straps, and the M6 straps are the partition's power
pins. The SRAMs' M4 power pins connect to M5 straps over the macros, which
block M1 to M4 only. The top's
own cells in the spine and channels have the same rails and straps. M8
(horizontal) and M9 (vertical) carry a mesh of straps about 2 µm wide at a
VDD-VSS pair pitch of about 6 µm, dropped to the partitions' M6 straps by via
stacks where the M9 straps cross them. M7 tracks under those stacks are kept out
of signal use. The mesh is fed from the modem's bump array, assumed at a 40 µm
pitch with VDD and VSS bumps alternating, about 80 sites over the die. Sign-off
models the bumps as feed points on M9.

Sizes and margins
-----------------

Measured size
~~~~~~~~~~~~~

Synthesis replaced the requirements' size estimates of 21,000 cells for a
partition and 16,000 for the top. The measured sizes below are the planned
sizes. The cell ceilings of the sign-off limits stand at twice the estimates
(42,000 and 32,000) and are not targets, and no logic was added or cut to
approach an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
   * - ``lanebank``
     - 21,000
     - 11,760
     - 14,688
   * - ``deseg``, without the partitions
     - 16,000
     - 36,244
     - 56,261
   * - whole design, eight partitions and the top
     - 184,000
     - 130,324
     - 173,765

The figures are the sign-off command's, from release 1.1's layouts (run
r22). The partition is at ``MERGE_DEPTH`` = 20, the
top of its range. Each merge entry adds only about 146 cells, and clock-gated
storage needs no enable multiplexers, so no depth in range approaches the
estimate (run r02). The top is more than twice its estimate because it holds
the crossbar's eight lane FIFOs (about 5,800 flip-flops), the read-out
response buffers (2,048 flip-flops) and the slots' seen masks (1,024
flip-flops), which the estimate did not count. The placed counts add the
clock-tree, timing-repair and tap cells of the layout.

Partition area
~~~~~~~~~~~~~~

The first estimate is 2,500 µm² of cells and 2,809 µm² of SRAM (4 x 702.24 µm²)
per partition. At the starting utilization of 53% this needs
(2,500 + 2,809) / 0.53 = 10,017 µm². The outline is 75 x 135 µm = 10,125 µm²,
which gives 52.4%. The width is two macro widths plus the central channel,
2 x 16.72 + 41.56 = 75 µm. The height is a stack of two macros (84 µm), its
2 µm halo and a 49 µm lane band, 135 µm or 500 rows of 270 nm. The first
synthesis figure replaces the cell estimate, and the outline is fixed at RTL
freeze.

At RTL freeze the partition synthesizes to 2,200.4 µm² of cells, so with the
SRAMs it needs (2,200.4 + 2,809.0) / 0.53 = 9,451.6 µm² of core. In the plan's
shape of 75 by 135 µm that is sqrt(9,451.6 / 1.8) = 72.46 µm wide, rounded up
to 1,342 sites of 54 nm (72.468 µm), and 9,451.6 / 72.468 = 130.43 µm tall,
rounded up to 484 rows of 270 nm (130.680 µm). The frozen outline is therefore:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 72.468 x 130.680 µm (1,342 sites by 484 rows), 9,470.1 µm²
   * - die
     - 74.628 x 132.840 µm, with a 1.08 µm margin on each side
   * - starting utilization
     - 52.9%

The floorplan script sets these figures and no longer derives them from the
netlist, so later netlists, the kit update's included, keep the outline.

Outside the stacks and halos (2 x 18.72 x 86 = 3,220 µm²), 6,905 µm² remain for
cells, so the cells fill about 36% of the placeable area.

The central channel carries the SRAM nets, 139 per macro and 556 in all. They
leave the macros on M4 and run on M3 and M5, which give 1/0.036 + 1/0.048 = 48.6
vertical tracks per µm. At 60% track use the SRAM nets need
556 / 0.6 / 48.6 = 19.1 µm of the 41.56 µm, and about 22 µm remain for the
bank logic's own routing.

The pin edge holds 487 signal pins. On every second M5 track (96 nm) they take
46.8 µm of the 75 µm edge, which has 1,562 M5 tracks.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - sum
     - µm
   * - width
     - 10 + 4 x 75 + 3 x 12 + 10
     - 356
   * - height
     - 10 + 135 + 90 + 135 + 10
     - 380

The 10 µm edges hold the pin escapes. At the partitions' average cell size
(2,500 / 21,000 = 0.119 µm²) the top's 16,000 cells take about 1,900 µm², 6% of
the spine's 30,240 µm² (336 x 90 µm). The spine's height is set by its routing.

Spine height
~~~~~~~~~~~~

The signals that cross the vertical centre line of the spine are counted below,
with the top's units placed as described under Spine and channels.

.. list-table::
   :header-rows: 1

   * - signals
     - count
   * - crossbar words into the multiplexers of the far half's banks (row,
       data, kind, split, slot, last), 8 x 87
     - 696
   * - arbiter requests and grants toward the far half, 8 x 4 x 2, and 8
       last-word grant notices
     - 72
   * - decoder streams of lanes 2, 3, 6 and 7, 4 x 77
     - 308
   * - read-out ports of banks 0, 1, 4 and 5, 4 x 76
     - 304
   * - CB reports and report credits of lanes 0, 1, 4 and 5, 4 x 65
     - 260
   * - parameter broadcast (76), flush command (5), LANE_EN of the western
       lanes (4)
     - 85
   * - flush acknowledges of banks 0, 1, 4 and 5, 4 x 5
     - 20
   * - total
     - 1,745

East-west routing uses M4 (48 nm pitch) and M6 (64 nm pitch), which give
1/0.048 + 1/0.064 = 36.5 tracks per µm of spine height. A 60 µm spine has
2,187 tracks, and the crossing signals alone would fill 80% of them, before
the local nets of the crossbar at the same place. A 90 µm spine has
1,875 + 1,406 = 3,281 tracks. The crossing signals fill 53% of them, which
leaves about 17 points (550 tracks) for the centre logic's own nets within a
demand of 70%. The top's global route checks this figure.

Channels
~~~~~~~~

A 12 µm channel has 333 M3, 250 M5 and 187 M7 tracks north to south. The 247
north-edge nets reach the spine on M7 over the 300 µm of row 1, which has 4,687
M7 tracks, a third of them free of power via stacks. Their longest run, 145 µm
on M7, is estimated at about 40 ps with its driver, within the 570 ps that
their 400 ps budget leaves. The channels therefore carry no planned signal
routing.

Decoder-stream wires
~~~~~~~~~~~~~~~~~~~~

The decoder streams have 650 ps of input delay and 650 ps of output delay. With
30 ps of uncertainty, 1,000 - 650 - 30 = 320 ps remain for each pin-to-flop or
flop-to-pin path. The decoder pins of lanes 3 and 7 are 10 + 3 x (75 + 12) =
271 µm east of the west edge. That run is estimated at about 160 ps on repeated
M6 (about 0.6 ps/µm at SS) and about 210 ps on M4. The ratio follows from the
resistance and capacitance per µm that the flow uses for the two layers
(M4 20.3 Ω and 0.189 fF, M6 11.9 Ω and 0.176 fF), since the delay of a
repeated wire scales with the square root of their product, a ratio of 1.35.
On M6, about 160 ps remain for the port buffer, the path inside the partition
to the ``lane_rx`` register, setup, clock skew and OCV.
The long decoder wires are therefore routed on M6, and the pins sit at the
west end of each pin edge. Placed timing of the ``dec_`` ports of lanes 3 and 7
checks the estimate.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The write pipeline leaves 3 of the 10 cycles spare, or 2 with a stage added at
timing closure. A full CB of 8,448 bits takes 132 beats, one cycle for its last
partial word and at most 7 cycles of arbitration slip when all eight lanes
start on one bank, 140 cycles in all, which is the limit. The workload run
measures the unload time.

Bank write path
~~~~~~~~~~~~~~~

The bank's one-cycle path from the bank input register through the table search
and merge to the SRAM's data and address pins has 1,000 - 30 - 50 = 920 ps
before clock skew and OCV. Its first estimate is about 660 ps with LVT cells.
The write cycle of a read-modify-write starts at the SRAM's read data, 218 ps
after the clock, and is estimated at about 575 ps. Both rest on the macro's
single-corner model.

IR drop
~~~~~~~

The static drop limit of 3% per rail at 0.63 V is 18.9 mV. It is split between
the levels, whose drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - mV
   * - partition, from its M6 pins to the cells
     - 0.8%
     - 5.0
   * - top, from the bumps to the partition pins and the top's cells
     - 2.2%
     - 13.9
   * - total
     - 3.0%
     - 18.9

Each SRAM counts as 3 mW, or 4.8 mA at 0.63 V. A partition's SRAMs draw 12 mW
(19 mA), and the die's 96 mW (152 mA). The cells' share comes from the
workload run's activity. The top's share holds only with the dense mesh above,
and the stock 1.6 µm mesh is estimated near 4%.

Threshold-voltage mix
~~~~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 35% of the instances at each level, about 5,100 of
a partition's 14,700 placed cells and 19,300 of the top's 55,100 (section
Measured size). Synthesis maps to RVT
cells, and LVT and SLVT cells are used only by timing repair.

ECO margin
~~~~~~~~~~

The kit update raises wire capacitance by 8% on M1 to M3 and 5% on M4 to M7.
With about 30 ps of flip-flop setup, a path has about 1,000 - 30 - 30 = 940 ps
of data time. On the partitions' critical paths, routed mostly on M1 to M3,
the wire's own delay and the delay that wire load adds to the driving cells are
estimated at a third of the path, so 8% adds 940 x 1/3 x 0.08 = 25 ps. On the
top's long paths on M4 to M7 the share is estimated at a half, and 5% adds
940 x 1/2 x 0.05 = 24 ps. Base closure therefore keeps about 25 ps of setup
slack on every path. The first routed database, timed on the derived kit,
checks the estimate.

The ECO may change at most 6% of a partition's instances besides banned-cell
swaps. The sign-off figure counts against the synthesized cells, about 11,800,
so the budget is about 700 instances. Swapping a banned drive-1 flip-flop for the drive-2
flip-flop of the same threshold costs little speed and adds 0.015 µm². A
three-high AOI or OAI cell becomes two cells and adds about 0.08 µm². If every
one of an estimated 3,500 flip-flops and a tenth of the other cells were
banned, the swaps would need about 50 + 140 = 190 µm², 4.7% of the
partition's 4,050 µm² of free placeable area (9,470 µm² of core less
3,220 µm² of macros and halos and 2,200 µm² of cells). A path whose slack the added stage consumes
is repaired by resizing within the 6%.

Kit update
----------

The kit update bans some cells of the ASAP7 kit and raises its wire
capacitance. Both are derived at build time from the installed kit by
``flow/kit/derive.tcl`` (``make kit-eco``), which writes the don't-use list,
the wire estimates and the extraction rules into ``build/kit-eco/``. It
prints the number of banned cells and of rewritten tables, and stops on a
Liberty folder without the cells it expects or on an extraction table that
it cannot read (``make kit-eco-selftest``).

Banned cells
~~~~~~~~~~~~

The ban is applied to the cell names of every slow-corner Liberty file of the
kit, so a kit with other cells gets its own list:

* Flip-flops of drive 1 in the LVT and SLVT flavours, which are the ``DFF*``
  and ``SDF*`` cells of drive ``x1`` ending in ``_L`` or ``_SL``. Scan
  flip-flops are included.
* Inverting compound gates with three or more transistors in series. The
  stack is counted in both networks: in one it is the largest input group,
  in the other the number of groups. An AOI or OAI name gives one digit to
  each group (AOI211 has groups of two, one and one, so one network holds two
  in series and the other three). A name such as ``A2O1A1I`` applies each
  operator in turn to the term so far and that many new inputs
  (!(((A1 A2) + B) C)), and is counted the same way.

Among the AOI and OAI cells only AOI21, AOI22, OAI21 and OAI22 remain, in
every drive. The installed kit gives 144 banned cells:

.. list-table::
   :header-rows: 1

   * - rule
     - functions
     - flavours
     - cells
   * - drive-1 flip-flop
     - DFFHQN, DFFLQN, DFFASRHQN, DFFHQNV2X, DFFHQNV4X, DFFHQNH2V2X, SDFH,
       SDFL
     - L, SL
     - 16
   * - an input group of three
     - AOI31, AOI32, AOI33, AOI311, AOI321, AOI322, AOI331, AOI332, AOI333,
       and the OAI cells of the same groups
     - L, R, SL, SRAM
     - 80
   * - three input groups
     - AOI211, AOI221, AOI222, OAI211, OAI221, OAI222
     - L, R, SL, SRAM
     - 32
   * - compound gate
     - A2O1A1I (three in series in the pull-down network), A2O1A1O1I (in
       both networks), O2A1O1I (in the pull-up network)
     - L, R, SL, SRAM
     - 16

The banned names are added to the base don't-use list. The non-inverting AO
and OA cells are not banned by this rule.

Wire capacitance
~~~~~~~~~~~~~~~~

Wire capacitance rises by 8% on M1 to M3 and by 5% on M4 to M7. M8, M9, the
pad layer and every resistance are unchanged. The placement and routing
estimates (``set_layer_rc``) take the factor of each layer, and the
``set_wire_rc`` values, which are means over the routing layers, take the
mean factor weighted by the capacitance of M2 to M7 (1.0599).

The extraction rules are rewritten from the kit's OpenRCX rules
(``rcx_patterns.rules``) into ``build/kit-eco/rcx_patterns.rules`` and are
never kept in the repository. A table row holds the spacing, the coupling
capacitance, the fringe capacitance and the resistance, and both capacitance
columns are scaled. RESOVER tables hold spacings and resistance only and are
left as they are. The installed rules give 14, 21, 26, 29, 30, 28 and 24
scaled tables on M1 to M7, and the derivation stops if a layer has none.

A table belongs to the wire being extracted, the metal it is named for, and
gives that wire's capacitance to its neighbours on its own layer and on the
layers above and below. Every capacitance of a table takes the factor of the
table's own metal, also where the neighbour lies on a layer with another
factor. Each wire's total capacitance therefore rises by its own layer's
percentage, as the estimates do. On the partition's routed database a net's
total rose by 5.0% to 8.0% (run r13).

Partition port budgets
----------------------

The partition's port delays count from the mean clock arrival at its
registers, as the top's do, and every path also carries the 30 ps setup
uncertainty of the 1,000 ps clock.

The decoder stream is not registered at the top. ``dec_valid``, ``dec_data``,
``dec_tb``, ``dec_index`` and ``dec_last`` run straight from the top's
west-edge ports to the partition's pins, and ``dec_ready`` runs back the same
way. The top's budget at its port is 650 ps, and the top's wire across the
spine to an eastern lane takes up to about 210 ps on M4 and 160 ps on M6. The
top routes these wires on M6, so the inputs arrive at 650 + 160 = 810 ps.
That leaves 1,000 - 810 - 30 = 160 ps for the partition's pin-to-register
paths, so the
decoder stream lands on registers next to its pins at the west end of the pin
edge. A first budget that took the M4 figure (860 ps) left the partition 110
ps, which the clock tree's insertion delay under 5% OCV did not fit (run r05).
``dec_ready`` first had the same 810 ps. The top clocks the partitions'
registers about 45 ps after its own port registers, so the partition's
register drives ``dec_ready`` that much later against the top's clock, and its
output delay is 845 ps, which leaves 125 ps inside the partition (run r15).

The hold side of the decoder inputs is split the other way. The input
registers inside the partition are clocked up to about 40 ps after the
partition's mean clock arrival at FF, so with a minimum input delay of 0 the
partition padded each input with hold cells that cost about 100 ps at SS, and
the eastern lanes' decoder inputs then missed setup by up to 31 ps at the top
(run r10). The partition's minimum input delay on the decoder inputs is
therefore 50 ps, and the top guarantees it: the long wires of the eastern
lanes give it unaided, and the top's hold repair pads the short western ones,
which have setup time to spare.

Every other port is registered at the top as well as in the partition, so the
cycle is split between the top's register-to-pin wire and the partition's
pin-to-register path. The top's longest such path runs from the crossbar near
the spine's centre to the farthest pin of a corner lane, about 215 µm, which
costs about 170 ps on repeated M4 plus some 55 ps of clock-to-output. The
partition's longest runs from the pin edge to the bank input register in the
central channel, about 100 µm, near 150 ps. Each such port has an input or
output delay of 500 ps, so the top has 500 ps and the partition
1,000 - 500 - 30 = 470 ps, each about twice its estimate.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - func (ps)
     - shift (ps)
   * - ``dec_valid``, ``dec_data``, ``dec_tb``, ``dec_index``, ``dec_last``
     - in
     - 810
     - 5,000
   * - ``dec_ready``
     - out
     - 845
     - 5,000
   * - ``lw_*``, ``rep_*``, ``bw_credit``, ``fack_*``, ``rdd_*``
     - out
     - 500
     - 5,000
   * - ``lw_credit``, ``rep_credit``, ``bw_*``, ``rd_*``, ``prm_*``,
       ``rst_n``, ``lane_en``
     - in
     - 500
     - 5,000
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500
     - 4,000

Every minimum is 0 ps, since the top's shortest path to a pin may be a bare
wire. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The
partition's sign-off configuration holds its constraints to these figures.

Power
-----

Power is the sign-off command's figure ``power_mw`` on the bench's sustained
workload at TT, with the activity of the final netlist and extracted
parasitics. The SRAM's power comes from its single-corner model and from the
limits' fixed allowance, so every figure that holds it, the goals included,
is an estimate. The top's figure holds each partition at its own sign-off figure,
so the eight partitions are most of it. Release 1.0 measured 27.33 mW in a
partition and 231.12 mW at the top (run r18), split as below (run r19).

.. list-table:: Release 1.0 on the workload at TT, mW
   :header-rows: 1

   * - part
     - ``lanebank``
     - ``deseg``
   * - SRAM allowance of the limits, 3 mW a macro
     - 12.00
     - in the partitions
   * - SRAM Liberty power
     - 11.32
     - in the partitions
   * - eight partitions
     -
     - 218.66
   * - clock tree and clock gates
     - 0.97
     - 2.68
   * - registers
     - 1.75
     - 3.40
   * - repeaters and combinational logic
     - 1.30
     - 6.39
   * - total
     - 27.33
     - 231.12

The macro's model charges 1.345 pJ on every edge of its clock pin, whether
``ce_in`` is high or not, so each SRAM costs 2.69 mW of clock-pin power on a
free-running clock, while its ``ce_in`` is high in only 11.8% of the
workload's cycles. The fixed allowance is a figure of the limits and does not
move. The cells' own part is 4.02 mW in a partition and 12.46 mW in the top.

Targets
~~~~~~~

Release 1.1 holds the top at 173.3 mW, 25% below release 1.0. The top's
figure holds the partitions', so the two goals are shared out rather than
each cut by 25%. The top's own cells cannot lose a quarter of their 12.46 mW
to clock gates alone, so they keep it as their budget: eight partitions at
20.5 mW and the top's own 12.46 mW would give 176.5 mW. Each partition gets
(173.3 - 12.46) / 8 = 20.1 mW, base and ECO'd. The kit update adds a little to
the top's repeaters on M4 to M7, which the measured figures of the ECO'd
design show to stay well within these goals. Both figures stand as
goals in the four sign-off configurations. Every other target of release 1.0
and the base margins for the kit update are held.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM's clock passes through a ``clock_gate`` inside ``sram_1rw``, with
``scan_en`` as test enable. The gate's enable must be high in every cycle in
which the macro's ``ce_in`` is high. It may be high in more cycles, never in
fewer. The bank takes it from the same cycle's port decision,
``write_use | read_grant`` of that SRAM, which is ``ce_in`` itself. An
assertion in the wrapper fails any edge with ``ce_in`` high that the gate
would block. A read-modify-write reads and writes on two edges of the same
gated clock, so it needs nothing more.

The enable ends at the gate's latch, whose clock pin is earlier than the
macro's by the gate's delay, and the path to it leaves the merge data path
behind. In release 1.0 the path to ``ce_in`` had 170 ps of setup slack at SS
(run r18's database, sign-off parasitics), and the gate's delay at SS is
about 50 ps, so the direct enable fits with room to spare. An enable formed a
cycle earlier from the bank queue's head was rejected. It cannot see the merge
table's update of its own cycle, so a head half whose tail was stored in that
cycle, or a half that finds the table filled in that cycle, would get no clock
edge (design review, PR1). Such an enable could only ever open the gate when
unsure.

The gate is placed on the row beside the macro's clock pin, and its clock pin
is joined to the register tree by a buffer beside the nearest leaf, as the
macro's own pin was before. The macro is therefore clocked about 50 to 60 ps
after the bank's registers at SS. Its read data leave later by that much, and
its inputs need that much more hold, which hold repair pads. The write path
into the macro gains the same time. The four gates add four cells.

The clock-pin charge of idle cycles goes away. At 11.8% activity that is
2.69 x 0.882 = 2.37 mW a macro, about 9.5 mW a partition and 76 mW at the
top. This part of the saving rests on the macro's model, which charges an idle
edge as much as an access, so it is an estimate. A compiled SRAM's model
would charge an idle edge far less.

Registers with enables
~~~~~~~~~~~~~~~~~~~~~~

A register group that shares one load enable goes behind its own
``clock_gate`` when it has at least 8 bits. Below that, the gate's own clock
pin and the extra leaf that the tree must balance cost about what the
multiplexers of a few bits save, and registers with their own condition per
bit are not a group. A gated group with a reset opens its gate on its load
enable or on the reset, since the reset is synchronous and needs a clock
edge. A queue whose pointers kept their values through a core reset would send
stale words after it, while the crossbar's credits restart at four (design
review, PR2).

In the partition the bank queue's four entries of 86 bits each take one gate
each, and 344 registers lose their multiplexers. Its pointers, count and
credit (8 bits in four groups) stay on the free clock with their enables and
reset. The partition's other storage, the lane's skid buffer among it, was
clock-gated from release 1.0 on, and no new gate is placed on a path from the
decoder ports, whose 160 ps inside the partition leave no room for a gate's
earlier clock. The top's groups are listed below, each gate taking the
group's own load condition from the RTL, with the reset added where the
group has one.

.. list-table:: Gated register groups of the top
   :header-rows: 1

   * - unit
     - group
     - bits
     - gate opens on
   * - ``readout``
     - start parameters
     - 38
     - a start taken
   * - ``readout``
     - issue address and count (reset)
     - 27
     - a start's parameters, an issue, or the reset
   * - ``readout``
     - each bank's read row
     - 8 x 10
     - that bank's issue
   * - ``readout``
     - the beat's bank and count (reset)
     - 16
     - a block taken from the record, a beat formed, or the reset
   * - ``readout``
     - the beat's slot and last-beat fields
     - 10
     - a block taken from the record
   * - ``tb_tracker``
     - descriptor fields
     - 53
     - a descriptor taken
   * - ``tb_tracker``
     - multiplier operands and product
     - 50
     - intake in its check or multiply state
   * - ``tb_tracker``
     - read-out start fields
     - 38
     - a read-out start loaded
   * - ``tb_tracker``
     - retirement status
     - 18
     - the retirement wait, shut in reset as before
   * - ``round_robin_arbiter``
     - grant mask (reset), eight in the crossbar and one for the reports
     - 8 x 9, 8
     - a grant or the reset
   * - ``axil_slave`` (``axi_clk``)
     - write address; read address
     - 10, 10
     - the address handshake
   * - ``axil_slave`` (``axi_clk``)
     - write data and strobe
     - 9
     - the data handshake
   * - ``axil_slave`` (``axi_clk``)
     - request type and address
     - 11
     - a read or write sent to the core
   * - ``axil_slave`` (``axi_clk``)
     - read answer and response (reset)
     - 34
     - a read answered, by the core or with SLVERR while the core is down, or the AXI reset
   * - ``control_registers``
     - read answer
     - 32
     - a register read

In all 516 of the top's 1,165 enable-multiplexer registers move behind 31
gates. 649 remain, groups below 8 bits (FIFO pointers and counts, state
registers) and per-bit registers such as the slots' status bits, whose bits
each have their own condition, and synthesis keeps an enable on two bits
inside gated groups (``issue_address[0]`` and ``beat_bank[0]``, which a
step of two leaves unchanged), so the netlist has 651.

Other causes
~~~~~~~~~~~~

Of the cells that remain, the top's repeaters are the largest part
(5.43 mW, 3.34 mW of them on the decoder-stream wires that run to the
partitions), followed by the registers and the clock tree. Those repeaters drive the long
wires whose delay the decoder budgets leave no room to add to, so this
release does not change them. Registers loaded in cycles where nothing reads
them were not searched for, and threshold voltages were not traded for
leakage, which is 0.54 mW in a partition and 0.10 mW at the top.

Spare cells and metal-only ECO
------------------------------

A fix of the delivered block's function after tape-out should need new metal
and via masks only. The base layouts therefore hold spare cells at both
levels, and a functional change is made as a metal-only ECO: the spares are
rewired and only the changed nets are routed, while every cell keeps its
master, place and orientation, fill included. Release 1.2 adds the spares to
release 1.1's RTL, which is unchanged, routes the long decoder wires on M5 to
M7, repeats the kit-update ECO on that base, and then makes one functional
change of the top as a metal-only ECO of the kit-update ECO'd database.

Spare cells
~~~~~~~~~~~

A cluster holds the cells that a small fix needs, in fixed numbers:

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - cell
     - count
     - port-side cluster
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``INVx2``, LVT
     - 2 each
     - 2 each
   * - ``AND2x2``, LVT
     - 2
     - 32
   * - ``BUFx2``, LVT
     - 2
     - 2
   * - ``BUFx4``, LVT
     -
     - 2
   * - ``XOR2x1``, ``AO21x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``, LVT
     - 1 each
     - 1 each
   * - ``SDFHx1``, RVT
     - 2
     - 2
   * - ``TIELOx1``, LVT
     - 1
     - 1
   * - total
     - 20
     - 52

The flavour is chosen now, since a later change of flavour alters the implant
layers and is no longer a metal-only change. Combinational spares are LVT, for
speed at SS. The flip-flops are RVT of drive 1, which the kit update does not
ban and which do not count as SLVT. None of the cells is banned by the kit
update. Each cluster's tie-low cell holds every spare input, and the outputs
of the combinational spares are left open.

The partition has seven clusters. Three stand up the bank's central channel
between the SRAM stacks, at a sixth, a half and five sixths of the stacks'
height, and four stand over the lane logic north of the stacks, at a quarter
and three quarters of its width and height. The top has 17 clusters along the
spine at a 40 µm pitch, in two lines at a quarter and three quarters of the
spine's height, the northern line offset by 20 µm. It has one more, port-side
cluster for each output interface (read-out, status, descriptor ready, AXI)
and one beside the control registers. A port-side cluster is sized for a fix
across one 32-bit field: 32 cells that make a two-input AND in one cell, and
four buffers. It stands where the interface's outputs leave the rows for
their pins, by the port buffers, where a fix cuts in: the read-out's at the
spine's east end, the others under the north edge, within 17 µm of their
drivers but for the read-out's, whose registers lie 76 µm back. The control
registers' cluster stands at their centre. A spare 80 µm from its cut would
cost about 125 ps of unbuffered M4 there and back, which the first
metal-only run showed (run r24).

Spares are inserted after the first global placement, before the scan chains
are stitched. Each cluster takes the free sites nearest its point, found from
the rows, the fixed cells, the macros with a 2.5 µm margin and the placement
blockages, in runs of at most 6 µm with one free site between cells, and is
then fixed in place (``FIRM``). Timing-driven placement, legalization, the
clock tree and fill then go round it. Combinational spares and the tie cells
are ``dont_touch``, so that repair neither sizes nor removes them. Spare
flip-flops are not, because the tree builder must connect them, and the
kit-update ECO holds every spare, flip-flops included.

A spare flip-flop is clocked from the root of the tree of the registers beside
it, ``axi_clk`` in the AXI cluster and ``clk`` everywhere else, and is stitched
into that clock's scan chain like every other flip-flop. Its functional input
is tied low. A metal-only change then rewires only D and Q, and the clock
tree's sinks stay as they are.

Spare cells serve no function of the delivered block until a metal-only fix
uses them. They are its means of a fix without new base layers, not logic
added to reach a size. They are counted and reported apart from the
function's cells (``spares.txt`` of each level's placement), left out of the
size estimate, and held to about 1% of the instances, 1.07% in the partition
and 1.35% at the top after placement. Utilization counts cells and macros,
the partitions among them at the top, over the core. The partition's outline
is fixed, so its utilization rises by the spares' area alone.

.. list-table:: Spare cells by level after placement, run r24
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of instances
     - utilization with spares
     - without
   * - ``lanebank``
     - 7
     - 140
     - 1.07%
     - 57.19%
     - 57.02%
   * - ``deseg``
     - 22
     - 600
     - 1.35%
     - 66.91%
     - 66.86%

Decoder wires on M5 to M7
~~~~~~~~~~~~~~~~~~~~~~~~~

The long decoder-stream nets run from the west-edge ``dec_`` ports to each
partition's decoder pins and take up to 270 µm of spine. They are found by
tracing from each port through the repeaters between it and the partition
pin, forward from an input and backward from ``dec_ready``, and get a
routing range of M5 to M7, in which M6 carries the east-west run. The range
is set after the port buffers are placed and before the placement's repair,
so that the repeaters are placed and sized for that route, and again at the
clock tree and before each global routing, traced anew each time so that the
nets behind new buffers are included. A lane's trace that reaches no
partition pin stops the run.

With the decoder wires held to M6 for their east-west runs, the other long
nets of the spine that the router also put on M6 overflowed it in the
western spine, and the decoder wires of lane 7 detoured over M7 through
about a hundred vias each (run r24). Every other signal net of the top
that spans more than 20 µm, but for the clocks and the nets of ports, is
therefore held to M2 to M5, so that its east-west runs take M4 and M6 is
left to the decoder wires. The top's hold repair takes SLVT buffers, which
lose less from FF to SS than RVT ones, because the short decoder paths of
lanes 0 and 4 were left with 4 to 16 ps of setup by their RVT hold delays.
Each input's buffer is also moved to the rows'
nearest point to its pin after the placement's repair and held there,
because the repair had left some of them up to 230 µm east of their pins,
so that the held port net ran unbuffered across the spine.

The kit-update ECO's slew repair splits these nets with new buffers. In
release 1.1 the new nets took any layer, and that stage alone took the flat
setup of lane 3 from at least +34.4 to +4.2 ps (design review, MR1). The ECO
therefore traces the wires again and sets the same range before its repair
and before each of its routings. The result is judged after the ECO by the
flat setup of lanes 3 and 7 at SS, which must be at least +20 ps.

Metal-only functional ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The first change made this way is a change of the top's outputs. In every
cycle in which ``ro_valid`` is low, ``ro_last``, ``ro_tb`` and ``ro_bytes`` are
zero, and in every cycle in which ``sts_valid`` is low, ``sts_data`` is zero,
from the first cycle after either reset on. Release 1.1 holds stale values
there between transfers, unknown after reset. ``ro_data`` is not changed. The
RTL change is one two-input AND of each bit with its valid at the output,
28 in all (``ro_last``, the four bits of ``ro_tb``, the five of ``ro_bytes``
and the 18 live bits of ``sts_data``, whose bits 31 to 18 are constant zero).

The change is a patch in ``eco/`` that make applies to a copy of the RTL, and
the testbench's new checks are a patch applied to a copy of the testbench.
The metal-only stage works on the kit-update ECO'd top:

#. The patched RTL is synthesized as the base is.
#. A script compares the patched netlist with the ECO'd layout's netlist and
   lists each output whose logic changed, with the new logic in terms of
   registers and ports that both hold.
#. Each gate of that logic is taken from the nearest free spare of its
   function, found by query of the spare cells' names and places. A valid
   signal gets a spare buffer only if its new load needs one.
#. The spares' pins are disconnected from their tie net and joined to the
   signals, and the changed nets alone are routed incrementally.
#. Extraction, timing, the GDS and the hand-off views follow as in the
   kit-update ECO.

No cell is added, removed, moved or resized, fill included, so only metal and
via shapes change. The stage writes a report of every spare used, with its
cluster and its distance to the register that it serves.

The change has its own sign-off configuration, ``deseg-metal-eco``, under the
updated kit, with the same limits and the power goal of 173.3 mW. Its frozen
start is the kit-update ECO'd top, and it keeps the base layers, ports, pins,
their order, the outline and the clock tree. Its equivalence is proved
against the synthesized patched RTL, its bench is the patched testbench, its
mutants and coverage are drawn from the patched RTL, and its four-state reset
check requires the changed outputs to be known after reset. The partition is
not changed and hands off as its kit-update ECO.

Output budgets
~~~~~~~~~~~~~~

The read-out outputs have 450 ps outside the block and the status outputs
400 ps, which leaves 1,000 - 450 - 30 = 520 ps and 570 ps inside, less OCV.
An AND of the port-side cluster adds about 15 to 25 ps at SS, plus the wire
from the port's driver to the cluster and back onto the port's path. Hold at
the outputs only gains. The budget is recomputed from the spares that the ECO
used and their distances below, and the ECO's sign-off timing confirms it.

Flat timing counts a port's budget from the mean clock arrival at every
register, the partitions' included, and its OCV on clock paths that share
little with a top output's launch reads the status outputs up to 60 ps
worse than the top's own timing. The base's routing therefore repairs the
status outputs on the global routes as if their budget were 60 ps shorter,
which also leaves room for the gate of a later fix. From the detailed
routes on they are timed as constrained, because each extracted round
also repairs hold, which costs the short decoder paths setup. The
constraints stay as they are.

.. list-table:: Spares used by the metal-only ECO and output slack at SS, run r25
   :header-rows: 1

   * - outputs
     - spares
     - clusters
     - gate to its cut
     - gate to the cell it drives
     - slack before, after (ps)
   * - ``ro_last``, ``ro_tb``, ``ro_bytes``
     - 10 ``AND2x2``
     - read-out
     - 21 to 43 µm
     - 16 to 19 µm
     - +171 to +232, +75 to +77
   * - ``sts_data[17:0]``
     - 18 ``AND2x2``
     - status (12), descriptor ready (6)
     - 0.4 to 25 µm
     - 5 to 7 µm
     - +91 to +125, +62 to +101

The stage's timing counts the output budgets from the top's mean clock
arrival. Each read-out field now ends on the path of ``ro_valid``, which
reaches its ten gates over one net 27 µm from their centre, so all ten read
+75 to +77 ps. The status gates cost their ports 20 to 37 ps, about the
gate and the 5 to 7 µm to the port buffer. Neither valid needed a spare
buffer. Both interfaces keep more than 60 ps, so the budgets of 450 and
400 ps outside the block stand, and the sign-off timing of
``deseg-metal-eco`` judges them.

Release 1.3: a 1.1 GHz speed grade
----------------------------------

The modem's faster variant runs the block at 1.1 GHz at the same slow corner
(SS, 0.63 V, 100 C), so one layout must close at both clocks. The functional
mode ``func`` stays at 1.0 GHz with the requirements' budgets. A second
functional mode ``func1100`` runs ``clk`` at 909 ps and ``axi_clk`` at
1,818 ps, still divided by two from ``clk`` and in phase with it, with the
uncertainty, OCV, corners and ``shift`` of ``func``. Both levels' functional
constraints take the period from the mode variable ``CLK_PERIOD_PS``, and the
layout is built at 909 ps, which is the tighter mode for every setup path and
the same for hold.

Budgets
~~~~~~~

The decoder cores, the data mover and the register master run at the same
grade, so each top port keeps its share of the period, with the least
budgets of ``func``. Shares are rounded up to the whole picosecond.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - share
     - func (ps)
     - func1100 (ps)
   * - ``dec_*``
     - 65% of ``clk``
     - 650
     - 591
   * - ``ro_*``
     - 45% of ``clk``
     - 450
     - 410
   * - ``desc_*``, ``sts_*``
     - 40% of ``clk``
     - 400
     - 364
   * - ``s_axi_*``
     - 50% of ``axi_clk``
     - 1,000
     - 909
   * - other functional ports
     - 50% of ``clk``
     - 500
     - 455

The partition's decoder budgets are not shares. Each is the top's budget
plus the top's wire and clock offset in picoseconds, which do not scale with
the clock. Release 1.2's split (160 ps on the inputs, 195 ps on
``dec_ready``) gives 751 and 786 ps at 909 ps, and ``func`` keeps 810 and 845
ps. Every other partition port has half the period (455 ps).

The first base was built with 751 and 786 ps (run r28). Its flat timing left
the western lanes' decoder inputs of lanes 0 and 1, the worst, 24.5 ps less
than the partition's own timing, and left ``dec_ready[7]`` 26.5 ps more.
Offsets of 185 and 169 ps (776 ps on the decoder inputs and 760 ps on
``dec_ready``), which make the partition close against what flat timing
leaves, were then tried (run r29). The base kept +7.9 ps in flat timing, but
after the kit-update ECO lane 7's ``dec_tb[28]`` missed by 2.2 ps, while the
751 and 786 ps layouts had passed flat timing at +16.6, +11.8 and +11.8 ps
on the base, the kit-update ECO'd and the metal-ECO'd layouts (run r28). Why
the ECO's repair at the top left lane 7's wire slower over the tighter
partition was not traced. The budgets are therefore 751 and 786 ps again,
and flat timing of the three layouts (``make flat-timing``, ``make
decoder-lanes``) is the measure of the decoder paths, not the partition's
own sign-off.

Cost on release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's layouts were timed with ``func1100`` added before any change
(run r27). Every register path loses 91 ps and a port path 91 ps times one
less its share, so the estimate was a loss of 32 ps on the decoder paths, 51
ps on the read-out and 55 ps on descriptor and status.

.. list-table:: Failing setup endpoints in func1100 on release 1.2's layouts, run r27
   :header-rows: 1

   * - timing
     - worst (ps)
     - endpoints
     - classes
   * - ``lanebank`` sign-off
     - -30.8
     - 12
     - register paths of ``u_lane_strip``, ``u_bank_ctrl``, ``u_lane_out``
   * - ``lanebank-eco`` sign-off
     - -51.8
     - 40
     - the same and ``u_lane_realign``, ``u_lane_crc``
   * - ``deseg`` sign-off
     - -39.4
     - 8
     - the partition view's least period, from its register paths
   * - flat, base
     - -39.2
     - 161
     - the partition's register paths, decoder inputs at -4.6
   * - flat, kit-update ECO
     - -61.3
     - 776
     - the same, ``u_xbar``, decoder inputs at -15.7

Hold does not move with the period, and no port path of the top's own
sign-off failed. The partition's failing register paths lie in the lane
strip, the bank control and the lane output, which release 1.2's base closed
at 1,000 ps with 60 to 73 ps to spare, and the kit-update ECO'd layouts with
less. Each misses by at most 62 ps, less than the 91 ps that the period takes,
so the repair was given the chance first and no RTL change was planned.

Fixes
~~~~~

Building both levels at 909 ps was the first change. The repair then
swaps the cells that the 1,000 ps layout left alone. On the first such base
the partition's worst register path has +62 ps in ``func1100``, and the flat
decoder inputs read +16.6 ps on lanes 0 and 1 and +29.3 ps on lane 7 (run
r28). On that base the decoder capture registers were not clocked later.

With budgets of 776 and 760 ps the new base kept +7.9 ps in flat timing, but
after the kit-update ECO lane 7's ``dec_tb[28]`` input missed by 2.2 ps (run
r29). Its top wire takes 156 ps behind a drive-2 buffer at the port, and the
capture register is clocked 53 ps before the reference. Of the fixes that
remained (the first budgets of 751 and 786 ps, a stronger first buffer on
lane 7's decoder ports in the top's ECO repair, and a later clock on the
decoder capture registers within the 30 ps port-register skew, which SG1 of
the design review allows and ``dec_ready``'s register does not take), the
first had passed flat timing on all three layouts in run r28 and changes
nothing but the partition's constraints. The release candidate takes it. Run
r30 rebuilt run r28's layouts exactly from it, and flat timing read +16.6,
+11.8 and +11.8 ps in ``func1100`` on the base, the kit-update ECO'd and the
metal-ECO'd layouts (+48.6, +43.8 and +43.8 ps in ``func``, +8.5, +9.0 and
+9.0 ps of hold at FF). The worst paths are decoder inputs of lane 1 on the
base (+16.6 ps, lane 0 the same) and after the kit update (+11.8 ps); lane 7
reads +29.3 and +16.1 ps.

The top's own sign-off reads the decoder inputs about 8 ps better than flat
timing on every lane, and 14.3 ps on release 1.2's base. The top alone,
timed on the partition's views through the same lane reports, shows the
cause. The budgets count from the mean clock arrival at the registers, and
flat timing takes the mean over the partitions' registers as well. Those are
clocked after the top's, so the mean moves later, by 7.2 ps on the new base
and 13.5 ps on release 1.2's. A further 1.6 ps comes from the clock delay
buffer ahead of each partition, which the view loads a little more. The two
parts add to 8.8 and 15.1 ps, within 1 ps of the measured gaps, and the
partition's model itself agrees with flat timing within 0.1 ps. The
partition budgets above take the whole difference, so the top's repair
works to the flat figure through them.

Targets
~~~~~~~

Every configuration must pass sign-off in ``func``, ``func1100`` and
``shift``, and flat timing must be at least 0 in both functional modes on
the base, the kit-update ECO'd and the metal-ECO'd layouts. The base's
read-out and status outputs must keep the metal-only ECO's measured cost
plus about 25 ps for one more spare AND. On the candidate's layouts the
spare ANDs cost the read-out outputs 48.5 to 104.5 ps and the status outputs
28.4 to 43.7 ps at 909 ps, and left them at least +78.5 and +75.2 ps (run
r29), so every output keeps that room. Power on the
workload at TT stays within 20.1 mW per partition and 173.3 mW at the top
in ``func``. In ``func1100`` the part that moves with the clock may grow by
10% while the 3 mW allowance of each SRAM does not scale, which gives
12.0 + 1.1 x 8.1 = 20.9 mW per partition and 96.0 + 1.1 x 77.3 = 181.0 mW at
the top, judged by a sign-off power run in that mode with the workload at
909 ps. All other targets of release 1.2 hold.

Protocol models
---------------

The message-level protocol (full words, halves, table full, flush, completion
and read-out) and the bank pipeline are modelled in Murphi at the smallest size
at which requests collide. The message model treats a message that a state does
not expect as an error. The bank-pipeline model steps ``bank_ctrl`` cycle by
cycle with its table, read-modify-write and forced reads, and only the stalls
and bypasses given here. Both are written to check ownership, data, order and
deadlock. Their sizes, what they leave out, their results and the bench runs
made from their counterexamples are given in "Henfield-DESEG protocol models".

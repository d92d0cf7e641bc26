Henfield-DESEG interface
========================

Henfield-DESEG reassembles downlink transport blocks (TBs) from the code blocks
(CBs) of eight LDPC decoder cores and streams each finished TB to the downlink
data mover. This document gives what is seen at the ports and registers of the
top level ``deseg``. It is the reference for the testbench.

Conventions
-----------

A transfer on a valid/ready port happens in a ``clk`` cycle in which both
signals are high at the rising edge. A source must hold its payload and keep
valid high until the transfer. Ready may depend on nothing but registers.

Bit k of a bit string is bit k mod 64 of the k/64-th beat of 64 bits, least
significant first. The first bit of a CB, in the sense of TS 38.212 section 5.1
(the bit that enters the CRC register first), is bit 0.

For a TB of C code blocks with CB size K' (without filler bits) and K (with
filler bits, as decoded), each CB carries P payload bits, P = K' - 24 when C > 1
and P = K' when C = 1. The TB's data and CRC bits total B = C * P, and the TB
carries A = B - L data bits, where L is 24 for CRC24A and 16 for CRC16.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 500 MHz, divided by two from ``clk`` outside the block.
       Each rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, synchronous to ``axi_clk``

The two clocks are timed together, and no path between them is asynchronous.
The integrator must deliver ``axi_clk`` at the block's port within 40 ps of the
``clk`` edge that it coincides with, early or late. Sign-off applies this skew
as source latency of ``axi_clk``, besides the clock uncertainty.

Either reset must be held for at least one cycle of its own clock. The block
stretches the core reset internally, so that every stage of the core and the
AXI slave see it together for at least 16 ``clk`` cycles, however short the
pulse on ``rst_n`` was.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every lane, bank, slot, counter and the CTRL register, and
drops every TB in flight without a status word. Status words still queued are
lost. The SRAM contents are kept but are not read again before new data is
written.

Edge 0 is the rising edge of ``clk`` that first samples ``rst_n`` low, and edge
m is the last one that samples it low (m = 0 for a one-cycle pulse). A signal
that falls at edge n is low from the cycle after edge n, so edge n is the last
at which it can complete a transfer. The ports act as follows.

.. list-table::
   :header-rows: 1

   * - signal
     - falls at
     - transfers up to then
     - rises at
   * - ``desc_ready``
     - edge 1
     - a descriptor taken at edge 0 or 1 is dropped without a status word
     - edge m + 21
   * - ``sts_valid``
     - edge 1
     - a status word taken at edge 0 or 1 is delivered
     - with the next status word
   * - ``ro_valid``
     - edge 1
     - a beat taken at edge 0 or 1 is delivered, and its TB gets no status
       word even if the beat was its last
     - with the next read-out packet
   * - ``dec_ready``
     - edge 2
     - beats taken at edges 0 to 2 are dropped with everything else in flight
     - edge m + 21
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - the first ``axi_clk`` edge after edge 0 (edge 1 or 2)
     - a transaction accepted up to then is answered with SLVERR
     - the second ``axi_clk`` edge after edge m + 20
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - not affected
     - a response already presented stays until it is taken
     - not affected

No port takes a transfer while the logic behind it is in reset, and none
refuses a transfer while its ready is high.

* A response that the AXI slave presents by the cycle after edge 0 is the
  normal one. Every response that it presents later, up to the end of the
  reset, is SLVERR (``s_axi_bresp`` or ``s_axi_rresp`` = 2, ``s_axi_rdata`` =
  0). A write answered with SLVERR has no lasting effect, since the reset clears
  CTRL and the counters.
* A read-out packet in progress ends without ``ro_last``. The data mover must
  discard a packet that it has not seen end with ``ro_last`` when ``ro_valid``
  next rises with a new packet after a reset.
* After the reset every lane takes beats (``dec_ready`` high) and discards them
  until its bit in CTRL.LANE_EN is set. A lane whose bit is set while a CB is
  partly received keeps discarding through that CB's ``dec_last``. Software sets
  LANE_EN once the decoders hold no blocks of dropped TBs, and before it sends
  new descriptors.
* A descriptor, a decoder beat or an AXI access in the first cycle in which the
  corresponding ready is high again after the reset is taken normally.

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset aborts the AXI transactions in progress without a response and
clears any request that the slave had passed to the core. The core keeps
running, and TBs, lanes, counters and CTRL are untouched.

Edge a0 is the rising edge of ``axi_clk`` that first samples ``axi_rst_n`` low,
and a1 the next ``axi_clk`` edge. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at a1.

* An address or data transfer at a0, and every transaction open at a0, is
  aborted without a response.
* An address or data transfer at a1 is kept. It starts a new transaction,
  which the slave serves normally after the reset, so an access presented in
  the first cycle after a one-cycle reset is taken normally.
* A response taken at a0 or a1 is delivered, and one not taken by a1 is
  withdrawn and never presented again.
* The slave passes a write to the core at the first ``axi_clk`` edge at which
  it holds both the write's address and data, no read waits and no earlier
  transaction is open. A write passed to the core at a0 or earlier takes
  effect, even without a response, and a later one of an aborted transaction
  has no effect.

The readies rise at the third ``axi_clk`` edge after the last one that samples
``axi_rst_n`` low, and an access presented from then on is accepted normally.
No answer of an aborted access is ever returned.

Decoder streams
---------------

There are eight decoder streams, one per lane. Lane i uses bit i of each 1-bit
signal and bits [w*i + w - 1 : w*i] of each w-bit bus.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``dec_valid``
     - 8
     - in
     - beat valid
   * - ``dec_ready``
     - 8
     - out
     - beat accepted, a register output
   * - ``dec_data``
     - 8 x 64
     - in
     - 64 bits of the CB, bit 0 first
   * - ``dec_tb``
     - 8 x 4
     - in
     - slot of the TB that the CB belongs to
   * - ``dec_index``
     - 8 x 6
     - in
     - index r of the CB in its TB, 0 to C - 1
   * - ``dec_last``
     - 8
     - in
     - last beat of the CB

A CB of K bits takes ceil(K/64) beats. Bits of the last beat above K - 1 are
ignored. ``dec_tb`` and ``dec_index`` are sampled on the first beat of each CB,
and their values on later beats are ignored. The lane strips the K - K' filler
bits, which follow bit K' - 1 of the CB. The first beat after reset, after LANE_EN
was set at an idle lane, or after a beat with ``dec_last`` begins a new CB.

Each lane takes a beat every cycle. A lane may hold ``dec_ready`` low for at
most one cycle in each CB while it writes the CB's last partial word, and
longer only when the crossbar or the banks are congested, when its report
queue is full, or when a CB of a TB with C > 1 is shorter than 22 beats. With
all eight lanes sending CBs back to back, every lane takes a beat every cycle
when each CB of a TB with C > 1 has at least 22 beats (K of 1,345 bits or
more), because a lane forms the CRC power of one CB at a time, in a load
cycle, 20 steps and a cycle in which the power is taken, so the CB after a
shorter one waits. The tracker's one report a
cycle and each lane's two report credits do not bind: for C > 1 the power
comes first, and for C = 1 the 16 slots hold at most two CBs per lane, which
the credits cover, so CBs of any size from one beat run at full rate. These
figures assume that each TB is placed right after the previous one in the
window, that each CB's payload fills an odd number of whole words (P an odd
multiple of 64), so that the lanes' CBs start on different banks, and that lane
i sends CBs i, i + 8, i + 16 and so on of TBs with C = 64, or for C = 1 two TBs
each. A CB that ends with a partial word adds the one-cycle hold above.
Segmentation by TS 38.212 never makes CBs shorter than 22 beats for C > 1. A
full CB of 8,448 bits is unloaded within 140 cycles, from the cycle its first
beat is valid to the cycle its last beat is accepted, with all eight lanes
active on interleaved addresses.

A CB whose slot has no valid descriptor waits in the lane's two-beat input
buffer, with ``dec_ready`` low once both entries are full, until a descriptor
for the slot is accepted, and so blocks its lane. Clearing the lane's LANE_EN
bit does not release it. A CB whose descriptor arrived in the cycle before its
first beat is written normally.

After a write that clears a lane's LANE_EN bit, the lane still writes every CB
whose first beat it took while the bit was set, which is the CB in progress and
any whose first beat waits in its input buffer. Until the last beat of these
CBs has left the buffer and their last word has gone to the crossbar,
``dec_ready`` follows the rules above, so it can stay low while the crossbar
or the banks are congested, while a short CB waits for its CRC power, and
until a descriptor is accepted for a CB whose slot has none. From then on the
lane takes a beat in every cycle and drops it.

Decoder stream errors
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - slot rejected (status REJECTED with a reason other than slot busy)
     - the CB is taken and discarded, delimited by ``dec_last``. After C such
       CBs the slot is free and its status word is sent.
   * - index r >= C
     - the CB is taken and discarded, delimited by ``dec_last``. The TB's
       INDEX_ERROR flag is set, and the ERROR_COUNT register counts the CB.
       The TB completes only if all C valid indices still arrive, and
       otherwise holds its slot until a core reset.
   * - index repeated, the repeat started by its lane before the TB is
       closed (see below)
     - the CB is written again, inside the TB's region, and the TB completes
       only after its last beat. INDEX_ERROR is set for the TB and
       ERROR_COUNT counts the CB. TB_CRC_OK, CB_CRC_FAILS and
       CB_CRC_FAIL_COUNT use the copy whose report the tracker takes first.
       If the copies differ, TB bits r·P to r·P + P - 1 in the read-out are
       unspecified. Every other bit, and every other TB, is as if the CB had
       come once.
   * - index repeated, the repeat started after the TB is closed and before
       its slot is cleared in the lane
     - the CB is taken and discarded, delimited by ``dec_last``, and its
       length is not checked. ERROR_COUNT counts it. INDEX_ERROR is set for
       the TB if the tracker takes the CB's report before the TB retires. The
       TB's data and CRC, and every other TB, are unchanged.
   * - a CB for a slot whose TB has retired
     - the CB belongs to the TB that holds the slot when the lane starts it.
       While the slot is free it waits with ``dec_ready`` low, as a CB
       without a descriptor does, and a repeated index there counts against
       the new TB.
   * - ``dec_last`` early (before beat ceil(K/64))
     - the lane completes the CB with zero bits, holding ``dec_ready`` low
       while it does. LENGTH_ERROR is set for the TB, the CB's CRC24B check is
       done on those bits, and ERROR_COUNT counts the CB.
   * - ``dec_last`` late (missing on beat ceil(K/64))
     - the CB ends at beat ceil(K/64). Further beats are taken and discarded
       up to and including the next ``dec_last``. LENGTH_ERROR is set and
       ERROR_COUNT counts the CB.

A lane starts a CB when it takes the CB's first beat from its input buffer,
which is the cycle after the beat's transfer on an idle lane. The tracker
closes a TB when it has taken the reports of all C CBs and combined them, 16
cycles after the last beat of the TB's last CB at the earliest (later when that
CB is shorter than 22 beats), and the lanes drop CBs of the TB that they start
from three cycles after the close. The two outcomes of a repeat near the close
differ only in when the TB completes and, if the copies differ, in the bits of
index r. A repeat in progress at the close holds the TB's flush until its last
word has been written, so no word of it reaches the window after the TB is
complete. Because one slot closes at a time, it also holds the close of every
TB that becomes ready after it. The lanes clear the slot when the TB retires. On an idle lane whose
report queue is empty, with no descriptor decided and no other TB retiring in
those cycles, and with e the edge that takes the TB's last read-out beat, a
repeat whose first beat is taken at or before edge e - 4 gets INDEX_ERROR in
the TB's status word, one taken from e - 3 to e + 4 is discarded and counted
only, and one taken from e + 5 on belongs to the next TB in the slot.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``desc_valid``
     - 1
     - in
     - descriptor valid
   * - ``desc_ready``
     - 1
     - out
     - descriptor accepted
   * - ``desc_data``
     - 64
     - in
     - descriptor, fields below

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - SLOT
     - TB slot, 0 to 15
   * - [10:4]
     - C
     - number of CBs, 1 to 64
   * - [24:11]
     - KPRIME
     - K', CB size without filler bits
   * - [38:25]
     - K
     - K, CB size with filler bits, at most 8,448
   * - [51:39]
     - BASE
     - first window word of the TB, 0 to 8,191
   * - [52]
     - CRC16
     - the TB uses CRC16, otherwise CRC24A
   * - [63:53]
     - reserved
     - ignored

A descriptor is accepted in the cycle of its transfer. ``desc_ready`` may then
stay low for up to 32 cycles while the descriptor is checked and broadcast to
the lanes. The checks below are made in this order, and the first that fails
rejects the descriptor with that REASON code.

.. list-table::
   :header-rows: 1

   * - REASON
     - check
   * - 1 (slot busy)
     - the slot holds a TB that has not retired by the descriptor's transfer
       edge, or discards the CBs of a rejected TB at that edge
   * - 4 (bad count)
     - C = 0 or C > 64
   * - 5 (bad size)
     - K' > K, or K > 8,448, or C > 1 with K' < 88 or CRC16 set, or C = 1 with
       K' < L + 8 or (CRC16 set and K' > 3,840)
   * - 3 (beyond window)
     - C * P > 524,288
   * - 2 (region overlap)
     - the TB's words, BASE to BASE + ceil(C * P / 64) - 1 modulo 8,192,
       share a word with those of a slot that holds a TB; a slot in the
       discard state holds none

The overlap check uses the slots that hold a TB at edge 27 after the
descriptor's transfer (edge 0). A TB that retires at or before that edge, so
that its status word can be taken from edge 28 on, does not count, and one that
retires later does.

A descriptor rejected as slot busy gets its status word at once and leaves the
slot's TB alone. A descriptor rejected for another reason puts its slot into a
discard state. The lanes then take and drop C CBs of that slot (none for
C = 0), after which the slot is free and the status word is sent.

Status
------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``sts_valid``
     - 1
     - out
     - status word valid
   * - ``sts_ready``
     - 1
     - in
     - status word taken
   * - ``sts_data``
     - 32
     - out
     - status word, fields below

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - SLOT
     - TB slot
   * - [4]
     - TB_CRC_OK
     - the TB's CRC24A or CRC16 check passed
   * - [11:5]
     - CB_CRC_FAILS
     - number of CBs whose CRC24B check failed (always 0 for C = 1)
   * - [12]
     - REJECTED
     - the descriptor was rejected
   * - [15:13]
     - REASON
     - rejection reason, 0 when accepted
   * - [16]
     - INDEX_ERROR
     - a CB of the TB had an index >= C or a repeated index
   * - [17]
     - LENGTH_ERROR
     - a CB of the TB had an early or late ``dec_last``
   * - [31:18]
     - reserved
     - zero

For a rejected descriptor every field but SLOT, REJECTED and REASON is 0.

A TB's status word is sent when the TB retires, which is after its last
read-out beat has been taken and every lane has dropped the slot. The slot is
then free, and a descriptor for it may follow at once. Status words leave in
the order in which their TBs retired. TBs retire one at a time, the lowest slot
first among those whose last read-out beat has been taken, so a status word can
follow that of a TB read out later. Match status words to packets by SLOT. Up to 16 status words are queued, and
``desc_ready`` stays low while the queue is full.

While ``sts_valid`` is low, ``sts_data`` is not specified in the base design:
it keeps the last word or an unknown value after reset. The metal-only ECO of
the top (release 1.2, ``deseg-metal-eco``) drives ``sts_data`` to zero in
every cycle in which ``sts_valid`` is low, from the first cycle after either
reset on.

Read-out
--------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ro_valid``
     - 1
     - out
     - beat valid
   * - ``ro_ready``
     - 1
     - in
     - beat taken
   * - ``ro_data``
     - 128
     - out
     - TB data, bit 0 first
   * - ``ro_last``
     - 1
     - out
     - last beat of the TB
   * - ``ro_tb``
     - 4
     - out
     - slot of the TB
   * - ``ro_bytes``
     - 5
     - out
     - valid bytes in the beat, 1 to 16

A TB is complete when every CB has been accepted, every partial word has been
written, the TB's CRC is checked and every repeated CB that a lane started
before the TB was closed has ended. Complete TBs are read out one at a time in
the order in which they completed, the lower slot first when two complete in
the same cycle. The read-out carries the A data bits of the TB, without its CRC,
in ceil(A/128) beats. TB bit k is bit k mod 128 of beat k/128. Bytes above
``ro_bytes`` in a beat, and bits of the last byte above A - 1, are unspecified.
Every beat but the last has ``ro_bytes`` = 16. Once the data mover holds
``ro_ready`` high, beats follow at one per cycle except where a bank is busy
with writes.

While ``ro_valid`` is low, ``ro_data``, ``ro_last``, ``ro_tb`` and
``ro_bytes`` are not specified in the base design. In the metal-only ECO of
the top, ``ro_last``, ``ro_tb`` and ``ro_bytes`` are zero in every cycle in
which ``ro_valid`` is low, from the first cycle after either reset on, and
``ro_data`` stays unspecified.

.. list-table:: Outputs while their valid is low
   :header-rows: 1

   * - outputs
     - base and kit-update ECO (``deseg``, ``deseg-eco``)
     - metal-only ECO (``deseg-metal-eco``)
   * - ``sts_data``
     - last value, unknown after reset
     - zero
   * - ``ro_last``, ``ro_tb``, ``ro_bytes``
     - last value, unknown after reset
     - zero
   * - ``ro_data``
     - unspecified
     - unspecified

AXI4-Lite
---------

The slave runs on ``axi_clk`` with a 12-bit address and 32-bit data. It has no
AWPROT or ARPROT inputs.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1
     - in, out
   * - ``s_axi_awaddr``
     - 12
     - in
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1
     - in, out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1
     - out, in
   * - ``s_axi_bresp``
     - 2
     - out
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
   * - ``s_axi_araddr``
     - 12
     - in
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
   * - ``s_axi_rdata``
     - 32
     - out
   * - ``s_axi_rresp``
     - 2
     - out

The slave serves one transaction at a time. A write completes when both its
address and its data have been accepted, in either order. When a read and a
write wait together, the order in which they are served is free, so a read of
a register that a waiting write changes returns either value. Address bits
[1:0] are ignored. A read of an unmapped address returns 0 and a write to one
is ignored, both with OKAY. A write to a RO register is ignored, with OKAY. A write to a RW register changes only the bytes
whose WSTRB bit is set.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x44534547
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [7:0] LANE_EN, lane i takes CBs when bit i is set; [31:8] reserved,
       read as 0, writes ignored
   * - 0x008
     - SLOTS
     - RO
     - 0
     - [15:0] bit s is set while slot s is not free
   * - 0x00C
     - TB_COUNT
     - counter
     - 0
     - accepted TBs retired
   * - 0x010
     - TB_CRC_FAIL_COUNT
     - counter
     - 0
     - accepted TBs retired with a failed TB CRC
   * - 0x014
     - CB_CRC_FAIL_COUNT
     - counter
     - 0
     - CBs with a failed CRC24B check
   * - 0x018
     - REJECT_COUNT
     - counter
     - 0
     - descriptors rejected
   * - 0x01C
     - ERROR_COUNT
     - counter
     - 0
     - CBs with an index or length error

Counters are 32 bits wide and wrap. Any write to a counter clears it, whatever
WSTRB holds. An event that the counter takes in the same cycle as the clear is
counted after it, so the counter then reads the number of such events. The core
reset clears CTRL and the counters. The AXI reset does not.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - 18
     - in
     - chain inputs
   * - ``scan_out``
     - 18
     - out
     - chain outputs

Chains 2i and 2i + 1 run through partition ``u_lanebank<i>``. Chain 16 holds
the top's ``clk`` flip-flops and chain 17 the top's ``axi_clk`` flip-flops. In
shift mode both clocks run at 100 MHz in phase. Scan chains are stitched after
placement, so the RTL ties ``scan_out`` low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - the two halves of one window word, from two lanes
     - the word holds both after the TB completes, in either arrival order
   * - more halves waiting in a bank than its merge table holds
     - each further half is written at once by read-modify-write, which
       replaces only the half's own bits, so the outcome is the same and only
       the bank's write rate drops
   * - a read-out read and a write on one SRAM
     - the read waits at most five cycles, the write side then holds for a
       cycle. Both complete, and a read-modify-write always merges into the
       word that it read.
   * - a flush and a late word of the same TB
     - the flush is sent only after every CB's last word has been granted at
       its bank, so it is queued behind every word of the TB
   * - a flush and a repeated CB of the same TB
     - the flush waits until every CB of the TB that a lane started before
       the close has had its last word granted and its report taken, and the
       lanes drop the CBs that they start later, so no word of the TB reaches
       a bank after its flush
   * - two or more lanes on one bank
     - the bank's arbiter grants one word a cycle, round robin, and the others
       wait in their lane FIFOs. Words of one lane stay in order.
   * - a descriptor for a slot that is not free
     - rejected with REASON 1, status sent at once, the slot's TB continues
   * - an AXI write and a counter event in one cycle
     - the counter is cleared and then counts the event
   * - an AXI write to CTRL and a lane at a CB boundary
     - a CB uses the LANE_EN bit with which the lane took its first beat. A CB
       whose first beat is taken before the write's address and data have
       both been accepted uses the old bit, and one whose first beat is taken
       from the fourth ``clk`` edge after the later of the two transfers on
       uses the new bit, when the slave has no other transaction open and no
       read waiting. For a first beat in between, the bit used is free
   * - two TBs completing in one cycle
     - the lower slot is read out first

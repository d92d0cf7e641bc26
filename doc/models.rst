Henfield-DESEG protocol models
==============================

The bank write protocol of "Henfield-DESEG plan" (sections "Merge-table
protocol", "Flush and completion" and "Read-out and forced reads") is checked in
two Murphi models before its RTL is written. ``model/deseg_messages.m`` follows the
messages of one TB from the lanes through the crossbar to the banks, the
tracker and the read-out. ``model/bank_pipeline.m`` steps one bank cycle by
cycle with its queue, input register, merge table, read-modify-write, flush
walk and read-out port. Both are checked with Rumur 2025.02.02 (Debian package
``rumur``), which turns a model into a C verifier. ``make model`` builds and
runs every verifier in ``build/model`` and is not part of CI.

Message model
-------------

The model holds the smallest TB in which halves of two CBs meet in one word, a
bank's table fills, and an edge falls on a word boundary.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - word
     - 4 bits
     - 64 bits
   * - TB
     - C = 5, P = 5, 25 bits in words 0 to 6
     - C up to 64, P at least 64 for C > 1
   * - lanes
     - 2, each taking any CB not yet started
     - 8
   * - banks
     - 2, word w in bank w mod 2 at row w/2
     - 8
   * - lane FIFO
     - 2 entries
     - at least 8 entries
   * - bank queue
     - 2 entries
     - 4 entries
   * - merge table
     - 1 entry per bank
     - ``MERGE_DEPTH``, 8 to 20
   * - slots
     - 1 TB in flight
     - 16

The CB edges fall at bits 5, 10, 15 and 20. Words 1, 2 and 3 are written by
halves with splits 1, 2 and 3. Words 1 and 3 share bank 1, so its one-entry
table is full whenever both are open. The edge at bit 20 lies on a word
boundary, so CBs 3 and 4 meet in full words, and word 6 holds TB bit 24 and
three zero padding bits.

Every bit carries a tag instead of a value: the index of the TB bit it holds,
zero, stale (a bit of an older TB) or mixed (the OR of two different bits).
Every word holds stale bits when a TB starts, so a stale or misplaced bit shows
without any choice of data.

A lane takes any CB that no lane has started and sends its words, one per step,
into its FIFO. A bank arbiter grants the head of any lane FIFO whose word is for
its bank, or the flush, while the bank queue has room. This covers every
round-robin order. The bank takes one queue entry per step and acts as the
merge-table protocol says, with a read-modify-write done in one step. The
tracker counts a CB as accepted when the arbiter grants its last word, sends
the flush to both banks when all five CBs are accepted, and completes the TB
when both banks have acknowledged. The read-out then reads words 0 to 6, and
the TB retires. The next TB starts in the same slot and region, and sees every
word as stale.

A message that a state does not expect stops the model with an error: a CB
accepted twice or after its flush, a half that finds a half of its own side or
of another split on its row, a word that reaches a bank after the bank took the
TB's flush, a second flush at one bank, and an acknowledgement that no flush
asked for.

Bank pipeline model
-------------------

The model holds one bank with two SRAMs (row r in SRAM r mod 2) and 2-bit words
split at bit 1. The TB being written sends both halves of rows 0 to 3, so rows
0 and 2 are in SRAM 0 and rows 1 and 3 in SRAM 1, and then its flush. The
crossbar delivers these nine entries in any order and in any cycle, at most one
per cycle and only against a queue credit, with the flush last. Rows 4 (SRAM
0) and 5 (SRAM 1) hold a completed TB, which the read-out reads three times
(rows 4, 5 and 4), one read at a time, each starting in any cycle. The queue
has two entries. The table has two entries, and the model is also started with
only one of them in use, so that one-entry flush walks and two-entry walks are
both reached.

Each model step is one bank cycle, in this order.

#. A new read may be presented, and it may be served in the same cycle.
#. The write side chooses its action by priority: the write of a pending
   read-modify-write, the next step of a flush walk, then the entry in the
   input register (merge write, store, read-modify-write read, or flush).
#. A pending read takes its SRAM if the write side does not use that SRAM.
   After it has waited four cycles it takes the SRAM in any cycle that is not
   the write cycle of a read-modify-write, and the write side holds. Otherwise
   it waits one more cycle.
#. The write side acts unless it holds. A read-modify-write read puts the word
   on the SRAM output, and its write in the next cycle merges the half into
   what that output then holds.
#. An empty input register takes the queue head, or the arriving entry when the
   queue is empty (queue bypass). Otherwise the arriving entry joins the queue.

The table search, the merge and the table update share the write cycle, so
the model has no bypass between two halves in consecutive cycles. The flush walk
frees an entry when its read-modify-write read starts, and acknowledges in the
cycle after the last write, or in the flush's own cycle when no entry is left.

SRAM clock gate
~~~~~~~~~~~~~~~

Each SRAM is clocked through its own clock gate. The gate's enable must be
asserted in every cycle in which the SRAM's chip enable is asserted, and may be
asserted in more. The design takes the enable from the same cycle's port
decision, the write side's use of the SRAM or the grant of a read, so it equals
the chip enable. The model sets both gates between steps 3 and 4 from the
decisions of steps 2 and 3. Each access then needs its SRAM's gate open: a merge
write, the read and the write of a read-modify-write (flush walk included) and a
read-out read. An access with the gate shut is lost. A lost write leaves the
word as it was, and a lost read puts stale bits on the SRAM output, so that the
read-out or the read-modify-write write that takes them fails a data property.

For a variant run the model forms the enable as a rejected alternative did, one
cycle early and registered. In cycle N the entry that the input register holds
in cycle N + 1 (the queue head, the bypassed arrival, or the entry the register
keeps) is looked up in the table as it stands at the start of cycle N. A gate
opens in cycle N + 1 only for the SRAM that this entry would use if it were
taken alone. For a half that hits or that finds the table full this is its row's
SRAM, and for a flush the SRAM of the first table entry. The lookup cannot see
the update that the input entry of cycle N makes to the table. The write of a
read-modify-write, the flush walk after its first read and the read-out are
known from registers a cycle ahead, and their gates open as with the direct
enable, so that only the prediction of the input entry can fail.

Properties
----------

Invariants are checked in every reached state. A cover property that is never
reached counts as an error, and Rumur's deadlock check (no state whose only
moves lead back to itself) is on in both models.

.. list-table::
   :header-rows: 1

   * - property
     - model
     - checks
   * - complete TB holds exactly its bits
     - message
     - data: at completion every word holds its TB bits, zero padding included,
       and nothing stale or mixed
   * - read-out returns the TB's bits
     - message
     - data and order: each word read out is the TB's
   * - read-out only after every bank acknowledged
     - message
     - order
   * - no word of a complete TB in flight
     - message
     - order: at completion every lane, FIFO, queue and table is empty
   * - merge entry holds one half of its own row
     - both
     - ownership: one entry per row, holding exactly its half
   * - no merge entry after the flush acknowledgement
     - both
     - ownership
   * - every TB completes (liveness)
     - message
     - from every state a completed TB can be reached
   * - no read between the two cycles of a read-modify-write
     - pipeline
     - forced read placement
   * - read-modify-write writes the word it read
     - pipeline
     - the SRAM output holds the row of the pending write
   * - read waits at most five cycles
     - pipeline
     - read-out bound
   * - read-out returns its word, read-out words keep their bits
     - pipeline
     - data of the read-out rows
   * - no queue entry lost or taken twice
     - pipeline
     - every sent entry sits once in the queue or input register until taken
   * - acknowledged TB holds exactly its bits
     - pipeline
     - data at the flush acknowledgement
   * - no SRAM access in a cycle whose clock gate is shut
     - pipeline
     - every read and write of an SRAM has its gate open

The covers require, in the message model, a half that meets its partner, a
half written by read-modify-write with the table full, and a flush that writes
a remaining half. In the pipeline model they require a read that waits five
cycles, a forced read that holds a read-modify-write read, a merge write and a
flush walk step, and a flush walk with two entries. Each invariant was also seen
to fail once on a hand-edited copy of its model, for example a queue that drops
an entry, a walk that acknowledges without writing, or a read-out that reads the
wrong row. A direct enable that leaves out the read-out's grant fails the gate
invariant, and with the gate check off it fails "read-out returns its word".
A direct enable that leaves out the write of a read-modify-write fails
"acknowledged TB holds exactly its bits" with the gate check off.

Results
-------

``make model`` runs each model in its fixed form, which must pass, and once with
each fix removed, which must fail with the property given below. Each removed
fix is a constant that the make rule sets false in a copy of the model. The
early gate enable of the bank-pipeline model is run a second time with the gate
check off, which must fail on the acknowledged data, and the model also runs
with every gate always open, which must pass. The verdict is read from the
verifier's output, and the target fails on a missing tool, a compile error, a
verifier crash, a missing verdict or state count, a time-out (300 s per
verifier), an unhit cover, a run that fails where it must pass or a variant that
passes or fails on another property. The runs that must pass use four threads.
The failing variants run with one, so that the first error and its trace are the
shortest and the same in every run. The figures below are from one run of
``make model``, which took 5 min 35 s with generation and compilation.

.. list-table::
   :header-rows: 1

   * - run
     - constants set false
     - result
     - states
     - rules fired
     - time
   * - ``deseg_messages``
     - none
     - pass
     - 375,958
     - 1,425,039
     - 14 s
   * - ``deseg_messages-accept_at_fifo``
     - ``ACCEPT_AT_GRANT``
     - word of a TB after its flush
     - 388,571
     - 1,447,934
     - 13 s
   * - ``deseg_messages-rmw_or``
     - ``RMW_REPLACE``
     - complete TB holds exactly its bits
     - 390,482
     - 1,468,523
     - 14 s
   * - ``bank_pipeline``
     - none
     - pass
     - 1,118,171
     - 4,165,363
     - 16 s
   * - ``bank_pipeline-force_in_rmw``
     - ``FORCE_SKIPS_RMW``
     - no read between the two cycles of a read-modify-write
     - 713,286
     - 2,025,605
     - 30 s
   * - ``bank_pipeline-rmw_or``
     - ``RMW_REPLACE``
     - acknowledged TB holds exactly its bits
     - 1,298,929
     - 4,701,756
     - 67 s
   * - ``bank_pipeline-early_gate``
     - ``DIRECT_GATE``
     - no SRAM access in a cycle whose clock gate is shut
     - 584
     - 585
     - 0 s
   * - ``bank_pipeline-early_gate_data``
     - ``DIRECT_GATE``, ``CHECK_GATES``
     - acknowledged TB holds exactly its bits
     - 1,454,678
     - 5,002,957
     - 75 s
   * - ``bank_pipeline-open_gate``
     - ``GATE_CLOSES``
     - pass
     - 1,118,171
     - 4,165,363
     - 15 s

A state of the message model takes 49 bytes and one of the pipeline model 26
bytes. The gate adds no state to the fixed pipeline model, which reaches the
same 1,118,171 states as before the gate was added, because its enable is formed
and used within one cycle and a lost access never occurs. For the variant
without ``ACCEPT_AT_GRANT`` a second run goes on past the first error, and it
must also report "complete TB holds exactly its bits" (450,605 states, 14 s).

Variants
--------

``ACCEPT_AT_GRANT`` false counts a CB as accepted when its last word enters the
lane FIFO ("Henfield-DESEG design review", DR1). In the shortest trace, lane 0 holds CB 4's full
words 5 and 6, and CB 4 counts as accepted when word 6 enters. The tracker sends
the flush while word 5 still waits, bank 1 grants the flush ahead of it,
acknowledges, and then receives word 5. Other traces complete the TB with words
5 and 6 still stale, which the read-out would return. A trace that follows the
review's case was found with an added probe invariant, not kept in the model: CB
2's tail half of word 3 waits in lane 0's FIFO behind CB 2's head half of word
2, which cannot enter bank 0's full queue. Bank 1 grants the flush, writes CB
3's head half of word 3 by read-modify-write over the stale bits 0 to 2 and
acknowledges, while the tail half is still in the FIFO.

``RMW_REPLACE`` false in the message model ORs a read-modify-write into the word
it read (design review, R4). Bank 1's table holds CB 0's tail half of word 1.
CB 2's tail half of word 3 then finds the table full and is ORed into the stale
word, so bits 0 to 2 become mixed. The flush writes CB 3's head half the same
way, and the TB completes with word 3 mixed.

``FORCE_SKIPS_RMW`` false lets a forced read take the write cycle of a
read-modify-write (design review, DR3). With one table entry in use, row 0's
head half is stored. Row 1's head half, row 1's tail half and row 3's head half
then go by read-modify-write on SRAM 1, back to back, while a read of row 5 in
SRAM 1 waits. After four cycles the read is forced into the write cycle of row
3's read-modify-write. The write side holds, the SRAM output now holds row 5,
and the half would be merged into row 5's word.

``RMW_REPLACE`` false in the pipeline model gives the same fault as in the
message model. With one table entry in use and row 2's head half stored, both
halves of row 3 go by read-modify-write over the stale word, and the flush is
acknowledged with both bits of row 3 mixed.

``DIRECT_GATE`` false forms the SRAM gate enable early from the input entry, as
described under SRAM clock gate. In the shortest trace one table entry is in use.
Row 0's head half enters the input register in cycle 0. In cycle 1 it is stored
in the table, while row 0's tail half enters the input register and is looked
up in the still empty table, so no gate is predicted. In cycle 2 the tail half
hits and merges, and its write to SRAM 0 is lost. Two other forms of the fault
were found with probe invariants, not kept in the model. With one table entry,
row 0's head half takes the last entry in cycle 1 while row 1's head half is
looked up as a store, so its read-modify-write read in cycle 2 gets no clock
edge. In a longer trace, row 3's tail half takes the last entry in the cycle in
which the flush is looked up, so the flush is predicted to acknowledge at once
and the first read of its walk is lost.

``CHECK_GATES`` false as well lets the lost accesses reach the data, because
Rumur does not explore past a state that fails an invariant. The shortest trace
sends both halves of each row in order, head first, with one table entry in
use. Every merge write is lost as above, and the flush is acknowledged in cycle
9 with rows 0 to 3 still stale.

``GATE_CLOSES`` false keeps every gate open. The run passes with the same state
count as the direct enable, as an open gate without an access changes nothing in
the model.

What the models leave out
-------------------------

The message model holds one TB and one slot, so flushes of several slots, the
order of completed TBs and the slot field of table entries are not modelled.
The table does not compare slots, as the plan allows because active
regions never share a word. CRC products, descriptor checks, the parameter
broadcast and its valid bits, retirement's slot clear, resets and error reports
are left out, and a TB completes when both banks have acknowledged. The
crossbar's output register and credit loop are folded into the grant, and a
read-modify-write is one step, its two cycles being the pipeline model's
subject. The read-out reads one word per step in word order, not two banks per
cycle. Round-robin arbitration is replaced by any order, which includes it but
says nothing of fairness.

The pipeline model carries no full words, because a full word uses the SRAM
exactly as a merge write does. It has two SRAMs instead of four, one read
outstanding instead of the plan's four-entry request queue per bank, and one
slot. With four rows a read cannot be forced between the two read-modify-writes
of a two-entry flush walk, because the stores that leave entries for the walk
do not use an SRAM and so end every wait first. Only the one-entry walk is seen
with a forced read.

The clock gate is modelled at cycle level. The gate's latch, the enable's setup
to the clock edge, the test enable in scan and the gate's place in the clock
tree are left out and belong to the layout's timing. Full words are not
modelled, and their early prediction would be exact because it does not depend
on the table. A lost read is modelled as stale bits, although the macro may still
show the word of its previous access, which can be the right one. The early
variant opens the gates of the read-out, the flush walk and the write of a
read-modify-write as the direct enable does, so it shows only the fault of the
predicted input entry. An early enable for the read-out is not modelled.

The pipeline model was first written with five written rows and a full word.
That version ran past ten minutes on four threads and was cut to the size
above, which drops the full word and the fifth row.

Decisions for the specification
-------------------------------

The following points were decided to write the models. The interface
specification and the plan should state them.

* A half that finds only a half of its own side on its row is a miss by the
  plan's rule. The models treat it, and a half with another split, as an error,
  and show that neither happens while active regions are apart and the flush
  follows every word. Whether the bank flags it in the status error flags is
  to be stated.
* A word of a TB that reaches a bank after the bank took the TB's flush is
  likewise an error in the model and never happens with the fix. The
  specification should say whether the bank detects it.
* A flush starts when the bank takes it from its queue, behind every entry
  queued before it. The bank takes no other entry until it has acknowledged,
  and acknowledges in the flush's own cycle when no entry of the slot is left.
* In one cycle the write side serves, in this order, the write of a
  read-modify-write, the flush walk, and the input register. The write of a
  read-modify-write is never held.
* A forced read may hold any other write-side cycle, that is a merge write, a
  read-modify-write read or a flush walk read. It may therefore fall between
  two read-modify-writes of one walk (not reached at the model's size), but
  never between the read and the write of one.
* A read counts as waiting in each cycle in which the write side uses its SRAM,
  and is forced once it has waited four cycles. The bound of five cycles holds
  for the oldest read of a bank.
* The write of a read-modify-write takes the old word from the SRAM output in
  the cycle after the read, so no other read of that SRAM may come between.
* The table search, merge and table update are in the same cycle, so two
  halves of one row in consecutive cycles need no bypass.
* The flush walk frees an entry when its read starts, so the acknowledgement
  follows the last write by one cycle.
* Each SRAM's clock gate is enabled from the same cycle's port decision and so
  equals the chip enable. An enable registered one cycle early from the queue
  head misses the table update of its own cycle and loses merge writes and
  read-modify-write reads.

Bench tests from the counterexamples
------------------------------------

Each counterexample, and the hardest covered cases, becomes a bench test on the
full-size design. These tests are still to be written.

.. list-table::
   :header-rows: 1

   * - test
     - from
     - case
   * - late tail half loses arbitration while the flush is due
     - ``ACCEPT_AT_GRANT``
     - the design review's DR1 case (C = 2, P = 4,240 at base 0). CB 0's tail
       half of word 66 is held in lane 0's FIFO behind word 65, which loses
       bank 1's arbitration, while CB 1's last word is granted. The TB must
       complete only after the half is written, with bits 4,224 to 4,239
       correct.
   * - last CB's final words wait in a lane FIFO while the flush is due
     - ``ACCEPT_AT_GRANT``
     - the last CB's last full words are held in a lane FIFO by a busy bank
       while every other CB is accepted
   * - table-full read-modify-write over an older TB's word
     - ``RMW_REPLACE``
     - an all-ones TB, then a TB whose halves overflow one bank's table (design
       review, R4), checked bit by bit
   * - both halves of a word by read-modify-write
     - ``RMW_REPLACE``
     - the table stays full while both halves of one word arrive, over stale
       data
   * - forced read meets the write cycle of a read-modify-write
     - ``FORCE_SKIPS_RMW``
     - ``MERGE_DEPTH`` entries full, three read-modify-writes in a row on one
       SRAM, read-out of another TB from the same SRAM (design review, DR3)
   * - read waits five cycles
     - cover
     - three read-modify-writes in a row on the read's SRAM, so that the cycle
       after its fourth waiting cycle is a read-modify-write write and the read
       is served in its sixth cycle
   * - forced read during a flush walk
     - cover
     - a read forced into the read cycle of a flush walk's read-modify-write
   * - merge write in the cycle after its partner is stored
     - ``DIRECT_GATE``
     - C = 2, P = 4,240, word 66 in bank 2, over a previous all-ones TB. The
       tail half is stored in cycle N and the head half is taken in cycle
       N + 1, where it hits and writes. The word must hold both halves and no
       bit of the previous TB.
   * - half that misses a table filled in the cycle before
     - ``DIRECT_GATE``
     - ``MERGE_DEPTH`` - 1 entries in use. A half takes the last entry in cycle
       N, and a half of another row misses in cycle N + 1 and goes by
       read-modify-write, which must keep the word's other half.
   * - flush behind the half that takes the last entry
     - ``DIRECT_GATE``
     - a half is stored in the cycle in which the flush enters the input
       register, and the walk's first read-modify-write must write the half
       into the word it read

Henfield-DESEG design review
============================

The plan was reviewed by reading it against the requirements alone: ordinary
operation, limits, errors and mode changes, and budgets. Each case below was
worked step by step through the plan, and the plan was then fixed. DR1 to DR10
come from the review of the first plan, and R1 to R6 from a second review of
the changed plan. R7 to R9 are faults found after RTL freeze, from the list of
known weaknesses and from the top's sign-off report, each worked through the
plan as a concrete case before its fix. PR1 to PR3 come from a review by reading
of the power changes of release 1.1, against the requirements and the plan,
and PR4 to PR13 from a second such review of the plan's section Power as
first written. MR1 to MR5 come from a review by reading of the plan for
spare cells and the metal-only ECO of release 1.2, and MR6 and MR7 from a
second such review of the plan's section "Spare cells and metal-only ECO" as
first written. SG1 to SG5 come from a review by reading of the plan for the
1.1 GHz speed grade of release 1.3, before its section was written, and SR1
to SR11 from a second such review of the section "Release 1.3: a 1.1 GHz
speed grade" as first written, given only the requirements and the plan.
CK1 to CK6 come from a review by reading of the section "Clocks and modes"
after the partitions' clock pins were moved by their decoder inputs' hold,
given only the requirements and the plan. The last column names the bench
run or the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 30 12

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR1
     - critical
     - C = 2, P = 4,240 at base 0. CB 0's tail half of word 66 waited in lane
       0's FIFO behind word 65, which had lost bank 1's arbitration. CB 0
       counted as accepted when the half entered the FIFO, so bank 2 took the
       flush first and wrote CB 1's head half over stale bits. The TB passed
       its CRC with wrong bits 4,224 to 4,239, and the late half stayed in the
       table.
     - A CB is accepted when a bank arbiter grants its last word. The flush
       uses the words' output register and bank queue.
     - Murphi message model, review
   * - DR2
     - high
     - Descriptor for slot 5 accepted in cycle t, CB 0's first beat on lane 7
       in t + 1. The lane read its parameter copy before the broadcast and
       placed the CB at the slot's previous base. A descriptor in the first
       cycle after reset was broadcast to partitions still in reset.
     - Valid bit per lane parameter entry, set by the broadcast and cleared at
       retirement. A CB waits while its slot is not valid. ``desc_ready`` stays
       low until every partition has left reset.
     - review, core_reset
   * - DR3
     - high
     - Table full, three read-modify-writes in a row on one SRAM. The read-out's
       fourth waiting cycle fell between a read and its write, so the write
       merged the half into the read-out's word.
     - A forced read never takes the write cycle of a read-modify-write. A
       read waits at most five cycles.
     - Murphi bank-pipeline model, outoforder
   * - DR4
     - high
     - Core reset alone while decoder 2 was at beat 50 of 132. After the
       reset the lane took beats 50 to 131 as a new CB. A read-out packet in
       flight stopped without ``ro_last``.
     - Lanes drop beats after a core reset (rule replaced by R1). A packet cut
       by reset ends without ``ro_last``, and the data mover discards it.
     - core_reset
   * - DR5
     - high
     - AXI read accepted, then core reset: the request was cleared and
       ``s_axi_rvalid`` never rose. AXI reset alone during a counter read: the
       stale answer came back to the next read.
     - A core reset answers accepted transactions with SLVERR. An AXI reset
       withdraws the request passed to the core.
     - core_reset, axi_reset
   * - DR6
     - medium
     - C = 10, P = 8,424. 8·P is a multiple of 64, so CB 8's first word went
       out as a 64-bit head half with no partner. Taken as a tail half with
       split 0, it carried no bits and the word was lost.
     - Halves exist only for splits 1 to 63. A CB edge on a word boundary is a
       full word.
     - review
   * - DR7
     - high
     - Four SRAMs in one row along the 75 µm edge left 8.1 µm for two pin
       channels that each need about 10 µm for about 280 nets on M3 and M5.
     - Two stacks of two SRAMs in the far corners, the western one mirrored,
       both pin sides facing a 41.56 µm central channel. Explicit 2 µm halos.
     - partition floorplan and global-route congestion map
   * - DR8
     - high
     - In a 60 µm spine the signals crossing its centre filled nearly all
       usable M4 and M6 tracks. The eastern ``dec_ready`` path lost M6 and
       needed about 334 ps on M4 against 320 ps.
     - Spine 90 µm tall. Long decoder-stream wires on M6, decoder pins at the
       west end of each pin edge.
     - top global route, sign-off timing
   * - DR9
     - medium
     - The installed ``fakeram_256x64`` model ORs a write into the stored
       word, so a reused window word read as old OR new data.
     - The project's own plain-write model is used in simulation and named as
       the macro's model.
     - review
   * - DR10
     - low
     - Eight lanes starting on one bank slip up to seven cycles. A shallow lane
       FIFO added credit-loop stalls, and the 140-cycle unload bound failed.
     - Lane FIFOs of eight words.
     - workload
   * - R1
     - high
     - After a core reset, dropping beats through the next ``dec_last`` threw
       away the first complete CB of a new TB when the reset fell between CBs.
       A 40-CB TB reset after 10 CBs left 30 CBs of the old slot, which waited
       and were later counted into the slot's next TB.
     - After a core reset each lane takes and drops every beat until software
       sets its CTRL.LANE_EN bit, once the decoders hold no old blocks and
       before new descriptors. A lane enabled mid-CB drops through that CB's
       ``dec_last``.
     - core_reset
   * - R2
     - critical
     - A TB rejected beyond the window (C = 63, P = 8,424, C·P = 530,712) left
       its CBs waiting in every lane for a slot that never became valid, and
       all lanes blocked.
     - A descriptor rejected for any reason but slot busy puts its slot into a
       discard state in every lane. The lanes take and drop its CBs, and after
       C of them the slot is free and the status word is sent.
     - errors
   * - R3
     - high
     - A slot reused right after its status word could corrupt the TB still
       being read out, since lanes still held the old base as valid or the
       overlap check no longer covered the region.
     - A TB retires only after its last read-out beat has been taken and every
       lane has cleared the slot. The status word is sent at retirement.
     - review (slot reuse during a long read-out)
   * - R4
     - critical
     - Three TBs with C = 8, P = 3,592, bases multiples of 8, even CBs first.
       All boundary words fall in bank 0, 21 unpaired halves against 16
       entries. The 17th half was ORed by read-modify-write into a word still
       holding ones of an older TB.
     - Every read-modify-write, flushes included, replaces only the half's own
       bits, chosen by split and side. OR is used only between two halves.
     - outoforder with stale all-ones data, Murphi message model with the OR
       variant
   * - R5
     - high
     - Sign-off had no skew between the ``clk`` and ``axi_clk`` ports. The
       outside divider can bring ``axi_clk`` tens of ps after ``clk``, and a
       core-to-AXI path with zero hold slack then fails.
     - The interface requires ``axi_clk`` within 40 ps of ``clk`` at the
       ports. Sign-off applies that skew as source latency of ``axi_clk``,
       early and late.
     - sign-off timing
   * - R6
     - high
     - A one-cycle core reset cleared the crossbar but not yet the lanes, two
       stages later. A word in flight returned a credit to a lane that had
       restarted with full credits, and a later burst overflowed the lane FIFO.
       The AXI slave on the half-rate clock could miss the pulse.
     - The top stretches the core reset to at least 16 ``clk`` cycles, so every
       stage and the AXI slave see it together and words and credits in flight
       are dropped everywhere.
     - core_reset with a one-cycle pulse
   * - R7
     - high
     - C = 2, boundaries not word aligned. Both CBs accepted, the flush issued,
       then lane 3 repeats CB 0. Its halves reach the banks after the flush and
       wait in the merge tables. The TB retires, a new TB takes the slot, and
       its flush writes the stale halves into its own region (8 wrong bits).
     - The tracker closes a slot once every CB is accepted, the lanes drop CBs
       of a closed slot, and the flush waits until every CB of the slot that
       a lane had started has been granted and reported. A repeat is written
       only inside its own TB, before the close.
     - repeat
   * - R8
     - medium
     - The ``rst_n`` port gated the AXI slave's handshakes and the partitions'
       reset register directly, so the port fanned out into both clock
       domains, and its path into the AXI read data was the top's worst at
       sign-off (+4.6 ps, run r12).
     - Each reset port loads one register, and every use comes from the
       registered copy. The interface gives each port's behaviour from the
       sampling edge on.
     - core_reset, axi_reset, run r14
   * - R9
     - low
     - A descriptor whose overlap scan passed a slot in the cycles before that
       slot's TB retired was rejected for overlap with a TB that no longer
       held the region.
     - The scan records which slots overlap, and only those still holding a
       TB when the descriptor is decided reject it.
     - overlap
   * - PR1
     - high
     - An SRAM clock enable formed a cycle early, registered, from the bank
       queue's head. C = 2, P = 4,240, word 66 in bank 2: the tail half is
       stored in cycle N, the head half's early lookup in N misses too, and
       the gate stays shut in N + 1, where the hit merges and writes. Word 66
       keeps the previous TB's bits while the CRC passes. A table whose last
       entry is taken in N turns N + 1 into a read-modify-write whose read
       gets no clock edge.
     - The gate's enable is the same cycle's port use, which is ``ce_in``
       itself. The enable may be high in more cycles than ``ce_in``, never
       in fewer, and an assertion in the SRAM wrapper checks it in every
       simulation.
     - assertion ``access_clocked``; bank-pipeline model runs
       ``pipeline-early-gate`` and ``pipeline-early-gate-data``;
       ``power-bench`` (back_to_back, table_full) and its self-test;
       ``power-reach`` on the top-level bench's runs
   * - PR2
     - high
     - Bank queue gated on its load enable alone, core reset alone with three
       words queued for slot 5. The pointers keep their values through the
       reset while the crossbar's credits restart at four, the stale words
       come out after reset, the crossbar ends with seven credits for four
       places, and slot 5's next TB gets stale halves at its flush.
     - A gated register group with a reset opens its gate on its load
       enable or on the reset. The bank queue's pointers and count are not
       gated.
     - core_reset; ``power-bench`` (core_reset cases) and its self-test;
       four-state reset check
   * - PR3
     - medium
     - A 25% cut at each level does not add up: eight partitions at 20.5 mW
       and the top's own 12.46 mW give 176.5 mW against the top's 173.3 mW,
       because the top's figure holds the partitions'.
     - The top is held at 173.3 mW and each partition at
       (173.3 - 12.46) / 8 = 20.1 mW, the top's own cells budgeted at their
       12.46 mW.
     - ``power_mw`` goals of the four sign-off configurations
   * - PR4
     - medium
     - The SRAMs are now clocked 50 to 60 ps after the bank's registers. If
       the partition's timing model counted the macros' clock pins in its
       late clock-tree figure, the top, which balances each partition by
       that figure and half the model's spread, would clock the partitions'
       registers early by half the rise and cut the decoder inputs' setup.
     - No design change. The model's figures at SS moved from 110.2 and
       184.8 ps to 119.7 and 193.3 ps, a spread of 73.6 ps against 74.6 ps,
       so the balance holds. Flat timing measures the port registers' skew.
     - flat timing and the port-register skew target (release 1.1 sign-off,
       run r23)
   * - PR5
     - medium
     - The 8-bit rule read alone would gate the lane's skid buffer, whose
       load enable holds ``dec_valid``. The gate's clock pin leads the
       registers by its delay and would take it from the 160 ps that the
       decoder inputs have inside the partition.
     - The plan names the partition's gated groups and states that no new
       gate goes on a path from the decoder ports. The skid buffer was
       gated before release 1.1 and is unchanged.
     - partition sign-off slack of the decoder ports (run r23)
   * - PR6
     - medium
     - The table of the top's gated groups gave conditions narrower than the
       registers' loads. Read as written, the AXI read answer would not load
       the SLVERR answer of a read open across a core reset, and the
       read-out's issue address would not load a new TB's base at its start.
     - Each gate opens on its group's own load condition in the RTL, with
       the reset added where the group has one. The table now gives those
       conditions.
     - core_reset, axi_reset, outoforder; a k-induction comparison of each
       changed unit with release 1.0's RTL found them equal (a scratch run,
       not kept; the crossbar's own run did not finish and rests on its
       arbiter's)
   * - PR7
     - medium
     - The ECO's change budget (1,260 instances) and the free area
       (4,405 µm²) came from the 21,000-cell estimate. The sign-off figure
       counts against about 11,800 synthesized cells, about 700 instances.
     - The plan's ECO margin gives the budget and free area from the
       measured counts.
     - ECO change count and ``eco_changed_pct`` (run r22, run r23)
   * - PR8
     - low
     - The top's own cells keep exactly their 12.46 mW, and the kit update
       adds to its repeaters on M4 to M7, so partitions at exactly 20.1 mW
       would put the ECO'd top over 173.3 mW.
     - None. The measured partitions lie far below 20.1 mW, and the ECO'd
       top's figure is judged against its goal.
     - ``power_mw`` goal of ``deseg-eco`` (run r23)
   * - PR9
     - low
     - The plan said that a 25% cut at each level would not add up. A
       uniform cut does add up; what fails is a 25% cut of the top's own
       cells by clock gating.
     - Reworded.
     - none, text
   * - PR10
     - low
     - 1,165 - 516 = 649 registers remain, not the 651 given.
     - The plan gives both: 649 ungated, and 651 in the netlist, where
       synthesis keeps an enable on two bits of gated groups.
     - top synthesis register record (run r21)
   * - PR11
     - low
     - The top's registers (3.40 mW) come before its clock tree and gates
       (2.68 mW), not after.
     - Corrected.
     - none, text
   * - PR12
     - low
     - Figures that hold the SRAM's single-corner power model were given as
       measured, not as estimates.
     - The section marks every power figure that holds the SRAMs as an
       estimate, the goals included.
     - none, text
   * - PR13
     - low
     - The plan's floorplan table still gave the first estimate (75 µm
       partitions at a pitch of 87 µm), which read as 12.372 µm channels,
       over the 12 µm limit, and the SLVT count used the size estimates.
     - The table gives the layout's positions (pitch 86.4 µm, channels
       11.772 µm, checked by the floorplan script) and the SLVT count the
       measured sizes.
     - top floorplan log (run r21)
   * - MR1
     - high
     - The decoder wires got M5 to M7 only before the base's global routing.
       The kit-update ECO then split them with slew buffers and routed the
       new nets on any layer, as in release 1.1, where that stage alone took
       lane 3 from at least +34.4 to +4.2 ps in flat timing.
     - The ECO traces the wires again from the ports through the repeaters
       to the partition pins and sets M5 to M7 on every net before its
       repair and before each of its routings.
     - flat timing of the kit-update ECO'd top on lanes 3 and 7, with the
       layers of those nets from the routed database (run r25)
   * - MR2
     - medium
     - The status fix needs 18 ANDs and a buffer. A cluster of about 20
       cells of 12 kinds holds about 4 cells that make an AND, so the ECO
       would draw on clusters 40 and 80 µm away, and an 80 µm unbuffered
       round trip on M4 costs about 125 ps, not the 15 to 25 ps budgeted.
     - Port-side clusters beside each output interface's register group and
       the control registers, with at least 24 cells that make a two-input
       AND and two buffers (raised to 32 and four by MR6). The output budget
       is recomputed from the spares used.
     - spare-use report of the metal-only ECO and ``deseg-metal-eco``
       port budgets at SS (run r25)
   * - MR3
     - medium
     - A spare flip-flop beside the AXI registers clocked by ``clk`` would
       sample twice in each ``axi_clk`` cycle. Moving it to ``axi_clk`` in a
       metal-only fix changes the clock tree's sinks, which the frozen
       clock-tree check rejects, and leaves an AXI flip-flop on a core chain.
     - Spare flip-flops are clocked from the tree of the registers beside
       them, ``axi_clk`` in the AXI cluster, and stitched into that clock's
       chain.
     - scan-shift check through every chain with the spares; top scan chain
       report, chain 17 (run r26)
   * - MR4
     - medium
     - All-RVT spares were chosen so that a later swap to a faster flavour
       stayed possible. A flavour swap changes implant layers, which a
       metal-only change excludes, and LVT and SLVT drive-1 flip-flops are
       banned by the kit update.
     - Claim dropped. Combinational spares are LVT, flip-flops RVT of drive
       1, none banned and none SLVT.
     - kit-update ECO count (no banned instance, no spare changed) and SLVT
       share at both levels (run r25)
   * - MR5
     - medium
     - The requirements say that every cell serves the function, and about
       147 spares in a partition and 551 at the top serve none.
     - Answered, not changed. Spares are the block's means of a metal-only
       fix, not logic added to reach a size. They are counted and reported
       apart from the function's cells, left out of the size estimate and
       held to about 1% of instances.
     - spare counts and utilization per level in the plan and the README
       (run r24)
   * - MR6
     - low
     - A port-side cluster is meant for a fix across one 32-bit field, but
       held 26 cells that make a two-input AND. Gating ``s_axi_rdata`` with
       its valid needs 32, and the last ones would come from spine
       clusters up to 60 µm away.
     - Each port-side cluster holds 32 ``AND2x2`` and four buffers, 52 cells.
     - top placement's spare report (run r24)
   * - MR7
     - low
     - The frozen keep list of ``deseg-metal-eco`` (base layers, ports, pins,
       outline, clock tree) leaves out the power grid, which is metal, so a
       metal-only stage that cut a strap or a via stack while routing would
       pass it.
     - The sign-off command's frozen check has no item for the grid. The
       metal-only stage compares every supply net's shapes with its start
       and stops on any change, and the configuration's IR-drop and supply
       checks judge the grid.
     - metal-only stage log and ``deseg-metal-eco`` sign-off (run r25)
   * - SG1
     - critical
     - Lane 7's flat decoder input slack (+27.4 ps on the base, +16.3 ps after
       the kit update) becomes -4.6 and -15.7 ps in ``func1100``. Clocking the
       partition's decoder registers later to win it back also delays
       ``dec_ready``, which kept +14 ps at 1.0 GHz with a 10 ps shift and
       loses 32 ps more at 1.1 GHz. The same shift takes 16 ps from the
       inputs' hold at FF against the 50 ps least input delay.
     - Only the decoder input capture registers may be clocked later, within
       the 30 ps port-register skew, and the ``dec_ready`` register keeps its
       clock. Hold at FF is checked again per lane. Building both levels at
       909 ps closed the inputs with no register clocked later.
     - flat timing per lane in ``func1100`` and FF hold (runs r27, r28, r29)
   * - SG2
     - high
     - The plan offered the write path's two spare latency cycles to any
       register path, the bank's included. A bank merge split over two
       cycles misses the partner half stored in the cycle before. The SRAM
       gate's same-cycle enable keeps about 9 ps of its 100 ps at 909 ps.
       The plan also called the 134 cycles of a full unload the read-out's
       margin.
     - The bank write path stays one cycle and the RTL is unchanged, so the
       repair closes it. The SRAM wrapper's assertion that every access has
       its clock enabled runs in every simulation. No bank-pipeline change
       was made, so the Murphi bank-pipeline model stands. Unload wording
       fixed.
     - ``u_bank_ctrl`` register paths in ``lanebank`` sign-off in
       ``func1100``, bench runs with the SRAM assertion (run r29)
   * - SG3
     - high
     - The metal-only ECO's spare ANDs cost the status outputs 29 ps and the
       read-out 96 ps at 1.0 GHz (run r25). ``func1100`` takes 55 and 50 ps
       more, so a base whose status outputs read +20 ps would pass and its
       metal-ECO'd top would fail with no cell that the stage may change.
     - The metal-only ECO runs again at 909 ps on the new kit-update ECO'd
       top. The base's read-out and status outputs keep that ECO's measured
       cost plus about 25 ps for one more spare AND.
     - spare-use report, per-output slack before and after, and
       ``deseg-metal-eco`` in ``func1100`` (runs r28, r29)
   * - SG4
     - medium
     - The partition's decoder budgets hold fixed picoseconds of top wire and
       clock offset. Scaled as shares (736 and 768 ps at 909 ps) the
       partition would close against 15 and 18 ps more than flat timing
       leaves, the mismatch that starved the kit ECO's repair in run r25. The
       new mode's budgets were also asked for in the locked limits.
     - The partition's ``func1100`` budgets are the top's at 909 ps plus the
       offsets in picoseconds: release 1.2's 160 and 195 ps (751 and 786 ps).
       Offsets derived again from the new base (776 and 760 ps) left lane 7
       2.2 ps short in flat timing after the kit-update ECO (run r29), so
       flat timing, not the partition's own, is the measure. The grade is a change after release, so its clocks and budgets
       are the project's settings beside the locked limits.
     - partition and top constraints of ``func1100``; flat timing of the
       decoder inputs and ``dec_ready`` (runs r28, r29, r30)
   * - SG5
     - low
     - Goals of 1.1 times 20.1 and 173.3 mW also scale the 3 mW allowance
       per SRAM, which does not move with the clock.
     - Goals of 12.0 + 1.1 x 8.1 = 20.9 mW per partition and 96.0 + 1.1 x
       77.3 = 181.0 mW at the top, from a sign-off power run in
       ``func1100`` with the workload at 909 ps.
     - power configurations of each layout in ``func1100`` (runs r28, r29)
   * - SR1
     - high
     - The requirements give the port budgets in picoseconds at 1.0 GHz. If
       the decoder side still needs 650 ps at 909 ps, the top keeps 229 ps
       and the partition 44 ps.
     - Answered, not changed. The decoder cores, the data mover and the
       register master run at the same grade, so the budgets scale as shares.
       The integration notes state them as the grade's budgets, which the
       integrator must meet.
     - integration notes, section on the speed grade
   * - SR2
     - high
     - The partition's 776 ps decoder input delay leaves 103 ps inside it,
       less than the 110 ps that the clock tree's insertion delay did not fit
       in run r05, and no run closed the partition at 776 and 760 ps.
     - The partition was built at 776 and 760 ps, and its sign-off timing
       passed in both modes (run r29). The release candidate is built at 751
       and 786 ps again, which leave 128 ps inside it (SG4).
     - ``lanebank`` sign-off in ``func1100`` (runs r29, r30)
   * - SR3
     - medium
     - The partition's port table gave ``dec_ready`` 810 ps, while the speed
       grade's section kept 845 ps for ``func``. The offsets differ between
       the modes for the same wires.
     - Table corrected to 845 ps, with its reason. ``func`` keeps release
       1.2's budgets, which its layouts were signed off with, and
       ``func1100``'s offsets come from the new base's flat timing.
     - plan, section "Partition port budgets"; ``lanebank`` sign-off in both
       modes (run r29)
   * - SR4
     - medium
     - The section named lanes 0 and 1 as the worst without a table of the
       other lanes, and gave ``dec_ready`` only for lane 7.
     - The run record tables flat decoder input and ``dec_ready`` slack for
       all eight lanes in both functional modes.
     - decoder lane table (run r29)
   * - SR5
     - medium
     - The section rested on the base alone. The kit-update and metal-only
       ECOs at 909 ps had no figures, while the cost run left them at -51.8
       and -61.3 ps.
     - Both ECOs were run at 909 ps on the new base and signed off in both
       modes, with flat timing.
     - runs r28, r29
   * - SR6
     - medium
     - The metal-only ECO's figures at 909 ps named no run, and the 25 ps room
       for one more spare AND sat beside a measured cost of 40 to 90 ps.
     - The figures name their runs. The room is the measured cost of each
       output plus about 25 ps for one more gate, and each output keeps more
       than 75 ps after the ECO.
     - spare-use report (runs r28, r29)
   * - SR7
     - medium
     - The parts of the top-to-flat offset (7.2 + 1.6 ps) add to 8.8 ps, not
       about 8, and the top's own sign-off never sees the partition's
       budgets, so a top that closes at +5 ps reads -3.8 ps flat.
     - Figures corrected. The partition's budgets carry the whole offset, and
       flat timing in both modes is judged on every layout by the project's
       own check.
     - flat timing (runs r28, r29)
   * - SR8
     - medium
     - SLVT share, the ECO's changed instances, IR drop and FF hold at 909 ps
       were not given.
     - Given in the run record from the sign-off and the own checks.
     - run r29
   * - SR9
     - medium
     - An integrator at 1.1 GHz needs the grade's constraints, and the
       section did not say whether the views serve both modes.
     - The integration notes give both modes, the clocks and the budgets.
       The views serve both modes.
     - integration notes; views timed in both modes (run r29)
   * - SR10
     - low
     - The read-out loss is 51 ps, not 50. "Closed at 1,000 ps with 40 to 70
       ps to spare" and "mostly RVT" were not backed by a run.
     - Corrected to 51 ps and to the base's measured 60 to 73 ps. The claim
       on cell flavours was dropped.
     - run r27
   * - SR11
     - low
     - Leakage was scaled with the clock, so the top's goal could be 180.6 mW
       rather than 181.0 mW.
     - Answered, not changed. The goal scales all but the SRAM allowance, as
       SG5 fixed it. The measured power is recorded against it.
     - power configurations in ``func1100`` (run r29)
   * - CK1
     - high
     - The top's timing already sees each partition's clock offset, so raising
       a lane's decoder budget by its lead during repair would make the top
       repair to a figure that neither its own timing nor flat timing reads.
     - Answered, not changed. The raise applies to the repair inside the
       routing stages only, and only to lanes clocked later, whose lead flat
       timing sees in part because its reference moves with the partitions.
       Without it the repair left lane 7's wire with one drive-6 stage of
       89 ps and flat timing at -10.2 ps; with it +10.9 ps, and +6.3 ps worst
       over all lanes against +25.1 ps in the top's sign-off timing.
     - flat timing and ``deseg`` sign-off in ``func1100`` (run r32)
   * - CK2
     - high
     - Lanes 18 ps late and 15 ps early, with the ``dec_ready`` register a
       tree level earlier still, could leave the port registers more than
       30 ps from their mean in flat timing.
     - The bounds were set by that measure. With lane 0 clocked 32 ps early
       the skew read 47.6 ps, and with the 15 ps bound 25.5 ps. The bounds
       are at SS, and the targets check measures the skew on every layout.
     - port-register skew target, flat timing at SS (run r32)
   * - CK3
     - medium
     - A chain landed by an RVT buffer and one landed by an SLVT buffer
       arrive together at SS but apart at FF, which moves hold on the
       boundary paths with the threshold chosen.
     - Answered, not changed. Hold at FF on every boundary path is repaired
       after the chains are built and signed off at FF in every mode.
     - ``deseg`` sign-off, hold at FF (run r32)
   * - CK4
     - medium
     - The shift is chosen by the decoder inputs' hold, but it moves every
       boundary path: the partition's other registered inputs need more hold
       delay when it is late, and its outputs launch early when it is early.
     - Answered, not changed. The top's hold repair pads the other boundary
       paths, which have setup to spare (partition inputs and outputs to the
       top +45 ps or more in ``func1100`` at SS), and sign-off times them.
     - ``deseg`` sign-off, setup and hold in every mode (run r32)
   * - CK5
     - medium
     - The kit-update ECO keeps the base's chains and leads, while it changes
       the partition's latency and the wires to each pin by different
       amounts.
     - Answered, not changed. The ECO keeps the base's clock tree, and its
       own sign-off and flat timing judge the result.
     - ``deseg-eco`` sign-off and flat timing of the ECO'd layout (run r32)
   * - CK6
     - low
     - Nothing shows that three buffers cover the chain's range.
     - The chains hold one or two buffers, 22 to 54 ps at SS, and the stage
       stops with an error at ten.
     - clock tree stage log (run r32)

r20 partition with gated SRAM clocks and bank queue
===================================================

Cause: run r19 showed that 9.5 mW of the partition's 27.33 mW are the
SRAMs' clock-pin charge in idle cycles, and that the bank queue's 351
registers load through enable multiplexers. The RTL now gates each SRAM's
clock on the same cycle's port use (the plan, section Power), and each of the
bank queue's four entries behind a gate of its own. The clock-tree stage
places each SRAM's gate beside the macro's clock pin and hangs the gate on the
register tree as the macro pin was before. The partition was rebuilt from
synthesis to GDS and views with ``make THREADS=4``, and judged by the
sign-off command in a whole run.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r18)
     - r20
   * - synthesized instances
     - 12,281
     - 11,764
   * - clock gates
     - 55
     - 63
   * - flip-flops with an enable multiplexer
     - 392
     - 48
   * - flow timing, setup SS / hold FF (ps), clock tree
     - +23.5 / +7.3
     - +20.2 / +4.8
   * - flow timing, global route repaired
     - see r15
     - +25.0 / +9.3
   * - flow timing, routed and final
     - +28.8 / +9.2
     - +25.2 / +9.5
   * - router markers
     - 0
     - 0

The worst flow path is still the ``dec_ready`` register to its port. The
clock-tree stage writes the SRAM gates' figures (``cts.sram_clocks.txt``)::

   bank_registers 2012 mean_arrival_ps 178.9
   u_bank_ctrl.u_sram0.u_macro gate ... ICGx4_ASAP7_75t_SL distance_um 3.4 gate_clock_ps 185.7 macro_clock_ps 236.5 against_registers_ps +57.6 input_hold_ps 12.0
   u_bank_ctrl.u_sram1.u_macro gate ... ICGx4_ASAP7_75t_SL distance_um 2.7 gate_clock_ps 181.2 macro_clock_ps 231.3 against_registers_ps +52.3 input_hold_ps 8.7

On the routed database, with sign-off's parasitics and 5% OCV, each SRAM is
clocked 47.8 to 55.8 ps after the bank registers' mean at SS and 26.7 to
29.6 ps after it at FF, and the worst hold at any macro input is 15.5 ps at
FF (OpenSTA on the sign-off command's database and parasitics, a probe not
kept in the repository).

Sign-off
--------

A whole sign-off run of this layout passed every check but the record,
whose recorded power and cell count had moved::

   FAIL  record       14 of 16 items passed
           fail power_mw: 17.265, recorded as 27.325 (within 0.546)
           fail synth_cells: 11760, recorded as 12309 (within 246)
   SIGNOFF FAIL lanebank (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r18)
     - r20
   * - setup SS / hold FF (ps)
     - +41.7 / +8.9
     - +42.3 / +9.4
   * - ``power_mw``, estimate
     - 27.33
     - 17.26
   * - SRAM Liberty power, four macros
     - 11.32
     - 1.82
   * - cells' own power
     - 4.02
     - 3.45
   * - IR drop, worst rail
     - 0.16%
     - 0.11%
   * - coverage, lines and branches
     - 97.4%, 95.7%
     - 97.4%, 95.7%

Each macro's Liberty part fell from 2.83 to 0.45 mW, of which 0.32 mW is
clock-pin power now charged only in the cycles with ``ce_in`` high. The bank
queue fell from 0.460 to 0.084 mW and the clock tree from 0.915 to
0.722 mW. The figures were recorded in run r22.

The kit-update ECO on this base (``make eco-lanebank``) swapped 47 banned
instances with 8 added cells and changed no other instance; its flow timing
is +21.1 ps setup and +9.5 ps hold.

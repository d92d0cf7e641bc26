r14 RTL changes after freeze, and the top's hold buffers
========================================================

Three RTL changes were made after the freeze at d20d98d, each for a cause
recorded here, and the top's flow was changed where run r13 showed its setup
margin going to hold buffers.

Reset ports
-----------

The top's worst setup path at sign-off (run r12) ran from the ``rst_n`` port
straight into the AXI domain::

    0.0046 rst_n u_axil_regs.u_slave.s_axi_rdata[18]$_DFFE_PP_

``reset_ctrl`` used the port combinationally: the handshake gating of every
port (``core_run = rst_n && ...``), the partitions' reset register
(``partition_rst_n <= rst_n && ...``) and the AXI side's gating
(``axi_run = axi_rst_n && ...``). On the kit update's extraction rules that
path read -2.4 ps (run r13). Each reset port now loads one flip-flop in its
own domain, and every use comes from the registered copy. The interface
("Henfield-DESEG interface", sections Core reset alone and AXI reset alone)
now gives each port's behaviour from the edge that samples the reset low:
``desc_ready``, ``sts_valid`` and ``ro_valid`` fall at edge 1, ``dec_ready``
at edge 2, the AXI readies at the first ``axi_clk`` edge after edge 0, and
what becomes of a transfer at each of those edges. No port refuses a transfer
while its ready is high. The register block now leaves and enters reset with
the partitions, so that the AXI slave never takes a transfer while the block
behind it is in reset.

Repeated code blocks
--------------------

A CB index repeated after every CB of its TB had been accepted could leave a
half in a merge table after the flush, and the next flush of that slot wrote
it into the next TB's region. The bench run ``repeat`` shows it on the frozen
RTL: a TB placed over the region of the repeating TB read back 8 wrong bits.
The tracker now closes a slot once every CB is accepted and broadcasts the
close to the lanes (the unused parameter operation 3, so no partition port
changes), the lanes take and drop CBs of a closed slot, and the flush waits
until every CB of the slot that a lane had started has been granted and
reported. A TB without repeats completes 9 cycles later than before. The new
rows of the interface's decoder stream errors give the outcome before and
after the close, and review finding R7 records the case.

Overlap scan
------------

The descriptor check scanned the slots for overlap over several cycles and
kept a hit per slot at scan time, so a slot that retired during the scan still
rejected the descriptor. The scan now keeps a 16-bit list of overlapping slots
and masks it with the slots that still hold a TB when the descriptor is
decided (R9). The interface states the edge (27 after the transfer).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
   * - lanebank cells after synthesis
     - 12,313
     - 12,261
   * - deseg cells after synthesis
     - 35,789
     - 36,883
   * - deseg registers
     - 14,436
     - 14,701
   * - write latency (``make latency``)
     - 8 cycles
     - 8 cycles

The synthesis figures come from the same synthesis run of both RTLs on the
same partition views, so the frozen RTL reads slightly above r12's counts.
The new registers at the top are the per-lane records of started CBs (four a
lane), the close sequencer and each slot's closed and fenced bits. Lint and
the four-state reset check pass on the changed RTL. The frozen bench failed
the runs ``core_reset``, ``contention`` and ``axi_reset`` on it, each on the
reset timing that the interface changes on purpose. The bench was then brought
to the new text.

Top hold buffers
----------------

Run r13 set the base margin targets at 32.8 ps of setup at the top and 34.4 ps
flat. After the reset path, the next class at the top was the decoder inputs
of lanes 0 and 4 (+21.1 and +24.4 ps at r12's sign-off). Each carried an input
buffer and four hold buffers, BUFx4 cells of about 42 ps at SS, and still had
40 ps of hold slack at FF against a repair margin of 5 to 10 ps. A BUFx2 gives
about 13.5 ps at FF for 30 ps at SS, against 17 ps for 42 ps, so the same hold
costs less setup and overshoots less. Downsizing the four buffers of
``dec_data[34]`` by hand on the global routes moved its setup from +9.3 to
+53.1 ps and its FF hold from +32.2 to +14.4 ps.

The top's hold repair now uses nothing wider than BUFx2 (``flow/deseg/hold.tcl``),
wide hold buffers left on paths below the setup target are made BUFx2 where
hold keeps 8 ps, and setup is repaired to 45 ps on the global routes and again
after detailed routing while it is below 35 ps. A trial from r12's placed
netlist and partition views gave, in the flow's own timing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
   * - global route, before repair
     - -17.5
     - -38.7
   * - global route, repaired to 35 ps
     - +26.7
     - +9.2
   * - detailed route, extracted
     - +41.4
     - -15.8
   * - after one extracted round
     - +40.2
     - +14.5

The trial's worst paths were ``rst_n`` into the AXI domain, which the RTL
change removes, and the decoder inputs at +41 ps. It was not signed off, and
the partition's flow was left as it is, since the partition's margin (45.9 ps,
25.0 ps needed) holds.

Not checked here
----------------

The Murphi message model assumes that every CB arrives once, so the close and
the flush's wait are not model-checked. A dropped repeat whose report is held
up by a full report queue can miss INDEX_ERROR in the TB's status word, which
the interface allows; ERROR_COUNT still counts it. A repeat that never ends
holds its TB's completion until it does. Layout and sign-off of the changed
RTL are in run r15.

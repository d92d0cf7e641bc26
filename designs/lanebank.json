{
  "top": "lanebank",
  "files": [
    "rtl/deseg_pkg.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bank_merge.sv",
    "rtl/bank_queue.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_crc.sv",
    "rtl/lane_out.sv",
    "rtl/lane_params.sv",
    "rtl/lane_power.sv",
    "rtl/lane_realign.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_strip.sv",
    "rtl/lanebank.sv",
    "rtl/sram_1rw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "deseg_tb",
    "files": [
      "rtl/deseg_pkg.sv",
      "rtl/axil_regs.sv",
      "rtl/axil_slave.sv",
      "rtl/control_registers.sv",
      "rtl/crc_combine.sv",
      "rtl/deseg.sv",
      "rtl/gf_multiplier.sv",
      "rtl/lane_fifo.sv",
      "rtl/readout.sv",
      "rtl/report_queue.sv",
      "rtl/reset_ctrl.sv",
      "rtl/round_robin_arbiter.sv",
      "rtl/skid_buffer.sv",
      "rtl/sync_fifo.sv",
      "rtl/tb_tracker.sv",
      "rtl/xbar.sv",
      "sim/fakeram_256x64.v",
      "tb/deseg_ref_pkg.sv",
      "tb/deseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_lanebank0",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=2",
      "+test=outoforder +seed=3",
      "+test=core_reset +seed=4",
      "+test=axi_reset +seed=5",
      "+test=errors +seed=6",
      "+test=review +seed=7",
      "+test=registers +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=contention +seed=11",
      "+test=repeat +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/deseg_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lanebank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

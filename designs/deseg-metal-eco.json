{
  "top": "deseg",
  "files": [
    "build/metal-eco/rtl/deseg_pkg.sv",
    "build/metal-eco/rtl/axil_regs.sv",
    "build/metal-eco/rtl/axil_slave.sv",
    "build/metal-eco/rtl/bank_ctrl.sv",
    "build/metal-eco/rtl/bank_merge.sv",
    "build/metal-eco/rtl/bank_queue.sv",
    "build/metal-eco/rtl/carry_save_multiplier.sv",
    "build/metal-eco/rtl/clock_gate.sv",
    "build/metal-eco/rtl/control_registers.sv",
    "build/metal-eco/rtl/crc_combine.sv",
    "build/metal-eco/rtl/deseg.sv",
    "build/metal-eco/rtl/gf_multiplier.sv",
    "build/metal-eco/rtl/lane_crc.sv",
    "build/metal-eco/rtl/lane_fifo.sv",
    "build/metal-eco/rtl/lane_out.sv",
    "build/metal-eco/rtl/lane_params.sv",
    "build/metal-eco/rtl/lane_power.sv",
    "build/metal-eco/rtl/lane_realign.sv",
    "build/metal-eco/rtl/lane_rx.sv",
    "build/metal-eco/rtl/lane_strip.sv",
    "build/metal-eco/rtl/lanebank.sv",
    "build/metal-eco/rtl/readout.sv",
    "build/metal-eco/rtl/report_queue.sv",
    "build/metal-eco/rtl/reset_ctrl.sv",
    "build/metal-eco/rtl/round_robin_arbiter.sv",
    "build/metal-eco/rtl/skid_buffer.sv",
    "build/metal-eco/rtl/sram_1rw.sv",
    "build/metal-eco/rtl/sync_fifo.sv",
    "build/metal-eco/rtl/tb_tracker.sv",
    "build/metal-eco/rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "deseg_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "build/metal-eco/tb/deseg_ref_pkg.sv",
      "build/metal-eco/tb/deseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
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
    "fakeram_256x64",
    "lanebank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/deseg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

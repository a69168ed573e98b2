{
  "top": "celery_hsum",
  "files": [
    "rtl/celery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/async_fifo.sv",
    "rtl/cmd_fifo.sv",
    "rtl/cand_fifo.sv",
    "rtl/cmd_parser.sv",
    "rtl/corr_lane.sv",
    "rtl/power_unit.sv",
    "rtl/harmonic_sum.sv",
    "rtl/tile_buffer.sv",
    "rtl/bin_window.sv",
    "rtl/template_taps.sv",
    "rtl/corr_control.sv",
    "rtl/plane_packer.sv",
    "rtl/correlator.sv",
    "rtl/strip_bank.sv",
    "rtl/axi_master.sv",
    "rtl/sequencer.sv",
    "rtl/celery_hsum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "celery_hsum_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "tb/axi_memory.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/record_checker.sv",
      "tb/celery_hsum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=corr +seed=2",
      "+test=harm +seed=3",
      "+test=ready +seed=4",
      "+test=rfull +seed=5",
      "+test=burst4k +seed=6",
      "+test=stall_w +seed=7",
      "+test=stall_cand +seed=8",
      "+test=axi_err +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_ctl +seed=11",
      "+test=reset_both +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/celery_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/celery_hsum.func.sdc"
    ]
  },
  "goal": {
    "figure": "correlator_efficiency_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

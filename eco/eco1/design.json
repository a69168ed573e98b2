{
  "top": "celery_hsum",
  "files": [
    "build/eco1/rtl/celery_pkg.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/reset_ctrl.sv",
    "build/eco1/rtl/sram_256x64.sv",
    "build/eco1/rtl/sram_256x128.sv",
    "build/eco1/rtl/async_fifo.sv",
    "build/eco1/rtl/cmd_fifo.sv",
    "build/eco1/rtl/cand_fifo.sv",
    "build/eco1/rtl/cmd_parser.sv",
    "build/eco1/rtl/corr_lane.sv",
    "build/eco1/rtl/power_unit.sv",
    "build/eco1/rtl/harmonic_sum.sv",
    "build/eco1/rtl/tile_buffer.sv",
    "build/eco1/rtl/bin_window.sv",
    "build/eco1/rtl/template_taps.sv",
    "build/eco1/rtl/corr_control.sv",
    "build/eco1/rtl/plane_packer.sv",
    "build/eco1/rtl/correlator.sv",
    "build/eco1/rtl/strip_bank.sv",
    "build/eco1/rtl/axi_master.sv",
    "build/eco1/rtl/sequencer.sv",
    "build/eco1/rtl/celery_hsum.sv"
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
      "build/eco1/tb/axi_memory.sv",
      "build/eco1/tb/stream_source.sv",
      "build/eco1/tb/stream_sink.sv",
      "build/eco1/tb/record_checker.sv",
      "build/eco1/tb/celery_hsum_tb.sv"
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

{
  "top": "tae",
  "files": [
    "build/eco_backlog/src/rtl/tae_sync.sv",
    "build/eco_backlog/src/rtl/tae_reset_sync.sv",
    "build/eco_backlog/src/rtl/tae_reset_ctrl.sv",
    "build/eco_backlog/src/rtl/tae_occ.sv",
    "build/eco_backlog/src/rtl/tae_clock_gate.sv",
    "build/eco_backlog/src/rtl/tae_sram_256x64.sv",
    "build/eco_backlog/src/rtl/tae_sram_64x64.sv",
    "build/eco_backlog/src/rtl/tae_history.sv",
    "build/eco_backlog/src/rtl/tae_link_rx.sv",
    "build/eco_backlog/src/rtl/tae_link_tx.sv",
    "build/eco_backlog/src/rtl/tae_config.sv",
    "build/eco_backlog/src/rtl/tae_window.sv",
    "build/eco_backlog/src/rtl/tae_equalizer.sv",
    "build/eco_backlog/src/rtl/tae_error.sv",
    "build/eco_backlog/src/rtl/tae_lms.sv",
    "build/eco_backlog/src/rtl/tae_predictor.sv",
    "build/eco_backlog/src/rtl/tae_export.sv",
    "build/eco_backlog/src/rtl/tae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_dec",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tae_tb",
    "files": [
      "build/eco_backlog/src/model/tae_model_pkg.sv",
      "build/eco_backlog/src/tb/tae_tb_pkg.sv",
      "build/eco_backlog/src/tb/tae_tb_clocks.sv",
      "build/eco_backlog/src/tb/tae_tb_front_end.sv",
      "build/eco_backlog/src/tb/tae_tb_detector.sv",
      "build/eco_backlog/src/tb/tae_tb_config.sv",
      "build/eco_backlog/src/tb/tae_tb_pc_receiver.sv",
      "build/eco_backlog/src/tb/tae_tb_eqw_monitor.sv",
      "build/eco_backlog/src/tb/tae_tb_port_checks.sv",
      "build/eco_backlog/src/tb/tae_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_smp +seed=2",
      "+test=reset_dec +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=gaps +seed=5",
      "+test=pairing +seed=6",
      "+test=forward +seed=7",
      "+test=forward +regfile_rdw_x +seed=8",
      "+test=occ +seed=9",
      "+test=config +seed=10",
      "+test=latency +seed=11",
      "+test=stale +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_backlog/src/model/tae_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

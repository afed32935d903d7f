{
  "top": "spa4",
  "files": [
    "rtl/spa_pkg.sv",
    "rtl/spa_sync.sv",
    "rtl/spa_reset_sync.sv",
    "rtl/spa_reset_ctrl.sv",
    "rtl/spa_clock_gate.sv",
    "rtl/spa_wm_ram.sv",
    "rtl/spa_acc_ram.sv",
    "rtl/spa_sample_in.sv",
    "rtl/spa_hann_rom.sv",
    "rtl/spa_framer.sv",
    "rtl/spa_frame_ctrl.sv",
    "rtl/spa_pass_seq.sv",
    "rtl/spa_perm.sv",
    "rtl/spa_twiddle_rom.sv",
    "rtl/spa_cmul.sv",
    "rtl/spa_butterfly.sv",
    "rtl/spa_power.sv",
    "rtl/spa_accum.sv",
    "rtl/spa_readout.sv",
    "rtl/spa_revision.sv",
    "rtl/spa_regs.sv",
    "rtl/spa_status.sv",
    "rtl/spa_bist.sv",
    "rtl/spa.sv",
    "rtl/spa4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "aclk",
      "period_ns": 15.04,
      "target_ns": 15.04
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spa_tb",
    "files": [
      "tb/spa_tb_pkg.sv",
      "tb/spa_tb_scoreboard.sv",
      "tb/spa_tb_source.sv",
      "tb/spa_tb_sink.sv",
      "tb/spa_tb_axi.sv",
      "tb/spa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=max_rate",
      "+test=idle",
      "+test=errors",
      "+test=races",
      "+test=resets",
      "+test=resets_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets_random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=cases",
      "+test=axi",
      "+test=bist",
      "+test=readout_response"
    ],
    "defines": [
      "SPA_LANES=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spa_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kemnitz, Entwurf digitaler Schaltungen, F2 Handwerkszeug Teil 1",
      "Kemnitz, Entwurf digitaler Schaltungen, F2 Kapitel 1 Teil 2: Modellbildung und Simulation"
    ]
  }
}

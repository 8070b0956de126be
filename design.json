{
  "top": "trk_top",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_march.sv",
    "rtl/trk_part_bist.sv",
    "rtl/trk_code_mem.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_replay.sv",
    "rtl/trk_part_regs.sv",
    "rtl/trk_part_dump.sv",
    "rtl/trk_part.sv",
    "rtl/trk_clk_rst.sv",
    "rtl/trk_tap.sv",
    "rtl/trk_mbist.sv",
    "rtl/trk_smp_in.sv",
    "rtl/trk_snapshot.sv",
    "rtl/trk_aes.sv",
    "rtl/trk_chip_gen.sv",
    "rtl/trk_rec_merge.sv",
    "rtl/trk_rd_merge.sv",
    "rtl/trk_dump.sv",
    "rtl/trk_axi.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "tap_tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "model/trk_model_pkg.sv",
      "tb/trk_tb_pkg.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mbist_pdl.vec"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist +seed=1",
      "+test=resets +seed=1",
      "+test=dr1 +seed=1",
      "+test=dr4 +seed=1",
      "+test=dr6 +seed=1",
      "+test=axi +seed=1",
      "+test=conflicts +seed=1",
      "+test=axi +seed=2",
      "+test=conflicts +seed=2",
      "+test=scan +seed=1",
      "+test=tap_pdl +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "trk_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/trk_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

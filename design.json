{
  "top": "teesta_sdu",
  "files": [
    "rtl/sdu_pkg.sv",
    "rtl/sdu_reset_sync.sv",
    "rtl/sdu_sync.sv",
    "rtl/sdu_clock_gate.sv",
    "rtl/sdu_sram_256x128.sv",
    "rtl/sdu_sram_256x64.sv",
    "rtl/sdu_sram_64x256.sv",
    "rtl/sdu_ring_node.sv",
    "rtl/sdu_settings.sv",
    "rtl/sdu_src_store.sv",
    "rtl/sdu_col_store.sv",
    "rtl/sdu_nbr_store.sv",
    "rtl/sdu_temporal.sv",
    "rtl/sdu_spatial.sv",
    "rtl/sdu_front.sv",
    "rtl/sdu_back_filter.sv",
    "rtl/sdu_lane.sv",
    "rtl/sdu_interp.sv",
    "rtl/sdu_back_channel.sv",
    "rtl/sdu_patch_seq.sv",
    "rtl/sdu_satd.sv",
    "rtl/sdu_cost.sv",
    "rtl/sdu_decision.sv",
    "rtl/sdu_cancel_check.sv",
    "rtl/sdu_back.sv",
    "rtl/teesta_sdu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "teesta_sdu_tb",
    "files": ["tb/sdu_tb_pkg.sv", "tb/sdu_ref_cache.sv", "tb/teesta_sdu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=cancel", "+test=slot_reuse",
                 "+test=design_review +cases=dr1_quadrants,dr2_neighbors,dr3_intra_col,dr5_cancel_owed",
                 "+test=reset_core", "+test=reset_ring", "+test=random1 +seed=1", "+test=random2 +seed=2", "+test=windows",
                 "+test=distances +cases=distances_0_15,distances_16_31,distances_32_47,distances_48_63,distances_64_79,distances_80_95,distances_96_111,distances_112_127,distances_128_143,distances_144_159,distances_160_175,distances_176_191,distances_192_207,distances_208_223,distances_224_239,distances_240_255"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_worst_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

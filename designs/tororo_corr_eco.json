{
  "top": "tororo_corr",
  "files": [
    "build/eco/rtl/corr_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_1p_512x64.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/part_phase.sv",
    "build/eco/rtl/part_rotate.sv",
    "build/eco/rtl/part_detect.sv",
    "build/eco/rtl/part_gate.sv",
    "build/eco/rtl/part_accum.sv",
    "build/eco/rtl/corr_part.sv",
    "build/eco/rtl/corr_ingest.sv",
    "build/eco/rtl/corr_decode.sv",
    "build/eco/rtl/corr_predict.sv",
    "build/eco/rtl/corr_counter.sv",
    "build/eco/rtl/corr_outport.sv",
    "build/eco/rtl/corr_merge.sv",
    "build/eco/rtl/tororo_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tororo_tb",
    "files": [
      "model/tororo_model.sv",
      "tb/tororo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gate_edges",
      "+test=frames",
      "+test=stalls",
      "+test=order",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=saturate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tororo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "corr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tororo_corr.mk",
    "sdc": [
      "flow/sdc/tororo_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

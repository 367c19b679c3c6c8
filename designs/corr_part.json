{
  "top": "corr_part",
  "files": [
    "rtl/corr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/part_phase.sv",
    "rtl/part_rotate.sv",
    "rtl/part_detect.sv",
    "rtl/part_gate.sv",
    "rtl/part_accum.sv",
    "rtl/corr_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.33, "target_ns": 8.33}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tororo_tb", "instance": "dut.u_part0",
            "files": ["rtl/corr_counter.sv", "rtl/corr_ingest.sv", "rtl/corr_decode.sv", "rtl/corr_predict.sv", "rtl/corr_outport.sv", "rtl/corr_merge.sv", "rtl/tororo_corr.sv", "model/tororo_model.sv", "tb/tororo_tb.sv"],
            "inc": [], "data": [], "seconds": 10,
            "plusargs": ["+test=workload",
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
                         "+test=random +seed=4"]},
  "spec": "doc/specification.rst",
  "model": "model/tororo_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_part/settings.tcl", "sdc": ["flow/sdc/corr_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "corr_part",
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
    "build/eco/rtl/corr_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.33, "target_ns": 8.33}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "corr_part_tb",
            "files": ["model/tororo_model.sv", "tb/corr_part_tb.sv"],
            "inc": [], "data": [], "seconds": 4,
            "plusargs": ["+test=workload",
                         "+test=no_control",
                         "+test=config",
                         "+test=dump",
                         "+test=segments",
                         "+test=short_frames",
                         "+test=quantize",
                         "+test=saturate",
                         "+test=reset +seed=1",
                         "+test=reset +seed=2",
                         "+test=random +seed=1",
                         "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "model/tororo_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr_part_eco/settings.tcl", "sdc": ["flow/sdc/corr_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

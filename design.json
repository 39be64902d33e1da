{
  "top": "haro_hmu",
  "files": [
    "rtl/hmu_pkg.sv",
    "rtl/haro_hmu.sv",
    "rtl/hmu_blend.sv",
    "rtl/hmu_calibration.sv",
    "rtl/hmu_clock_gate.sv",
    "rtl/hmu_confidence.sv",
    "rtl/hmu_config.sv",
    "rtl/hmu_divider.sv",
    "rtl/hmu_input_stage.sv",
    "rtl/hmu_lane_back.sv",
    "rtl/hmu_lane_front.sv",
    "rtl/hmu_output_stage.sv",
    "rtl/hmu_phase_height.sv",
    "rtl/hmu_regport.sv",
    "rtl/hmu_reset_sync.sv",
    "rtl/hmu_row_store.sv",
    "rtl/hmu_sram_1024x8.sv",
    "rtl/hmu_sram_512x32.sv",
    "rtl/hmu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "haro_hmu_tb",
    "files": [
      "tb/haro_hmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/busy_flush.hex",
      "tests/cases/calibration.hex",
      "tests/cases/dark_full.hex",
      "tests/cases/early_sof.hex",
      "tests/cases/frames.hex",
      "tests/cases/gaps.hex",
      "tests/cases/narrow.hex",
      "tests/cases/random.hex",
      "tests/cases/size_change.hex",
      "tests/cases/specular.hex",
      "tests/cases/ties.hex",
      "tests/cases/tilt_patch.hex",
      "tests/cases/trust.hex",
      "tests/cases/wide.hex",
      "tests/cases/workload.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps,busy_flush",
      "+test=calibration",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=corners",
      "+test=frames,early_sof_config",
      "+test=registers",
      "+test=reset_pix",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=stalls +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hmu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/haro_hmu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

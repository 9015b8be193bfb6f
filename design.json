{
  "top": "vtt",
  "files": [
    "rtl/vtt_pkg.sv",
    "rtl/vtt.sv",
    "rtl/vtt_cfg_axil.sv",
    "rtl/vtt_clock_gate.sv",
    "rtl/vtt_clock_mux.sv",
    "rtl/vtt_lk_address.sv",
    "rtl/vtt_lk_lane.sv",
    "rtl/vtt_lk_sample.sv",
    "rtl/vtt_ncc.sv",
    "rtl/vtt_ncc_picker.sv",
    "rtl/vtt_pixel_in.sv",
    "rtl/vtt_pyramid.sv",
    "rtl/vtt_regs.sv",
    "rtl/vtt_reset_sync.sv",
    "rtl/vtt_result_out.sv",
    "rtl/vtt_scan_groups.sv",
    "rtl/vtt_sequencer.sv",
    "rtl/vtt_sram.sv",
    "rtl/vtt_update.sv",
    "rtl/vtt_update_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtt_tb",
    "files": [
      "tb/vtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +cases=tests/cases",
      "+test=shift +seed=2 +cases=tests/cases",
      "+test=resets +seed=3 +cases=tests/cases",
      "+test=resets +seed=4 +cases=tests/cases",
      "+test=meet +seed=5 +cases=tests/cases",
      "+test=phases +seed=6 +cases=tests/cases",
      "+test=edges +seed=7 +cases=tests/cases",
      "+test=ncc +seed=8 +cases=tests/cases",
      "+test=axil +seed=9 +cases=tests/cases",
      "+test=backpressure +seed=10 +cases=tests/cases",
      "+test=resets +seed=14 +cases=tests/cases",
      "+test=tracking +seed=11 +cases=tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vtt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vtt_flow.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

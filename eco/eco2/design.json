{
  "top": "vtt",
  "files": [
    "build/eco2/src/rtl/vtt_pkg.sv",
    "build/eco2/src/rtl/vtt.sv",
    "build/eco2/src/rtl/vtt_cfg_axil.sv",
    "build/eco2/src/rtl/vtt_clock_gate.sv",
    "build/eco2/src/rtl/vtt_clock_mux.sv",
    "build/eco2/src/rtl/vtt_lk_address.sv",
    "build/eco2/src/rtl/vtt_lk_lane.sv",
    "build/eco2/src/rtl/vtt_lk_sample.sv",
    "build/eco2/src/rtl/vtt_ncc.sv",
    "build/eco2/src/rtl/vtt_ncc_picker.sv",
    "build/eco2/src/rtl/vtt_pixel_in.sv",
    "build/eco2/src/rtl/vtt_pyramid.sv",
    "build/eco2/src/rtl/vtt_regs.sv",
    "build/eco2/src/rtl/vtt_reset_sync.sv",
    "build/eco2/src/rtl/vtt_result_out.sv",
    "build/eco2/src/rtl/vtt_scan_groups.sv",
    "build/eco2/src/rtl/vtt_sequencer.sv",
    "build/eco2/src/rtl/vtt_sram.sv",
    "build/eco2/src/rtl/vtt_update.sv",
    "build/eco2/src/rtl/vtt_update_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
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
      "build/eco2/src/tb/vtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=shift +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=meet +seed=5",
      "+test=phases +seed=6",
      "+test=edges +seed=7",
      "+test=ncc +seed=8",
      "+test=axil +seed=9",
      "+test=backpressure +seed=10",
      "+test=resets +seed=14",
      "+test=tracking +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/vtt_model.py",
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

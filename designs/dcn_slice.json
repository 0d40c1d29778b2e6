{
  "top": "dcn_slice",
  "files": [
    "rtl/dcn_pkg.sv",
    "rtl/dcn_clock_gate.sv",
    "rtl/dcn_sram_2p_128x64.sv",
    "rtl/dcn_sram_1p_64x256.sv",
    "rtl/dcn_window.sv",
    "rtl/dcn_interpolate.sv",
    "rtl/dcn_vector_store.sv",
    "rtl/dcn_weights.sv",
    "rtl/dcn_mac_array.sv",
    "rtl/dcn_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nickeline_dcn_tb",
    "files": [
      "build/nickeline_dcn_function/rtl/dcn_sync.sv",
      "build/nickeline_dcn_function/rtl/dcn_reset_sync.sv",
      "build/nickeline_dcn_function/rtl/dcn_ahb_regs.sv",
      "build/nickeline_dcn_function/rtl/dcn_config_cdc.sv",
      "build/nickeline_dcn_function/rtl/dcn_feature_in.sv",
      "build/nickeline_dcn_function/rtl/dcn_descriptor_in.sv",
      "build/nickeline_dcn_function/rtl/dcn_quantize.sv",
      "build/nickeline_dcn_function/rtl/dcn_sort9.sv",
      "build/nickeline_dcn_function/rtl/dcn_tag_cache.sv",
      "build/nickeline_dcn_function/rtl/dcn_tap_issue.sv",
      "build/nickeline_dcn_function/rtl/dcn_slice_sum.sv",
      "build/nickeline_dcn_function/rtl/dcn_modulate.sv",
      "build/nickeline_dcn_function/rtl/dcn_tap_accumulate.sv",
      "build/nickeline_dcn_function/rtl/dcn_partial_sum.sv",
      "build/nickeline_dcn_function/rtl/dcn_requantize.sv",
      "build/nickeline_dcn_function/rtl/dcn_result_out.sv",
      "build/nickeline_dcn_function/rtl/nickeline_dcn.sv",
      "tb/dcn_bench_pkg.sv",
      "tb/nickeline_dcn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=groups",
      "+test=resets",
      "+test=joint",
      "+test=ahb",
      "+test=cases",
      "+test=protocol",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcn_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcn_slice/setup.tcl",
    "sdc": [
      "constraints/dcn_slice_func.sdc",
      "constraints/dcn_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_taps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "thesis on a register ring with FMIFO control, section 3.4 (first-match queue)",
      "quantitative architecture notes, chapter 2 (block replacement)"
    ]
  }
}

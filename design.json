{
  "top": "fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde.sv",
    "rtl/fde_clear_cdc.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_coef_store.sv",
    "rtl/fde_dec_store.sv",
    "rtl/fde_mul_array.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_remod.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_seq.sv",
    "rtl/fde_slicer.sv",
    "rtl/fde_spec_buf.sv",
    "rtl/fde_sram_1r1w.sv",
    "rtl/fde_sram_1rw.sv",
    "rtl/fde_status_cdc.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=random_spacing +seed=1",
      "+test=random_spacing +seed=2 +case=short",
      "+test=random_spacing +seed=3 +case=overload",
      "+test=random_spacing +seed=4 +case=workload",
      "+test=backpressure",
      "+test=periodic",
      "+test=spine",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

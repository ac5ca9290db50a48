{
  "top": "tmn_top",
  "files": [
    "rtl/tmn_pkg.sv",
    "rtl/tmn_tables_pkg.sv",
    "rtl/tmn_clock_gate.sv",
    "rtl/tmn_delay.sv",
    "rtl/tmn_booth_encode.sv",
    "rtl/tmn_booth_rows.sv",
    "rtl/tmn_csa_tree.sv",
    "rtl/tmn_prefix_add.sv",
    "rtl/tmn_logcode.sv",
    "rtl/tmn_divider.sv",
    "rtl/tmn_lin.sv",
    "rtl/tmn_gamut.sv",
    "rtl/tmn_luma.sv",
    "rtl/tmn_hist_bank.sv",
    "rtl/tmn_hist.sv",
    "rtl/tmn_curve_bank.sv",
    "rtl/tmn_knot.sv",
    "rtl/tmn_apply.sv",
    "rtl/tmn_clip.sv",
    "rtl/tmn_pqenc.sv",
    "rtl/tmn_lane.sv",
    "rtl/tmn_engine_bins.sv",
    "rtl/tmn_engine_prep.sv",
    "rtl/tmn_engine_curve.sv",
    "rtl/tmn_engine.sv",
    "rtl/tmn_clkgen.sv",
    "rtl/tmn_axil.sv",
    "rtl/tmn_regs.sv",
    "rtl/tmn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmn_tb",
    "files": [
      "rtl/tmn_pkg.sv",
      "rtl/tmn_tables_pkg.sv",
      "tb/tmn_ref_pkg.sv",
      "tb/tmn_tb_pkg.sv",
      "tb/tmn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bins +seed=2",
      "+test=gaps +seed=3",
      "+test=update +seed=4",
      "+test=overrun +seed=5",
      "+test=reset_frame +seed=6",
      "+test=reset_axi +seed=7",
      "+test=extremes +seed=8",
      "+test=init +seed=9",
      "+test=registers +seed=10",
      "+test=bins +seed=11 +regfile_collision_unknown",
      "+test=clear +seed=12 +regfile_collision_unknown"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tmn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmn/config.mk",
    "sdc": [
      "constraints/tmn_func.sdc",
      "constraints/tmn_func_paths.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

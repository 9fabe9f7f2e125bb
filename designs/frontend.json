{
  "top": "ecd_frontend",
  "files": [
    "rtl/ecd_pkg.sv",
    "rtl/ecd_frontend.sv",
    "rtl/ecd_frontend_registers.sv",
    "rtl/ecd_excitation.sv",
    "rtl/ecd_nco_bank.sv",
    "rtl/ecd_sine_cosine.sv",
    "rtl/ecd_sine_table.sv",
    "rtl/ecd_mixer.sv",
    "rtl/ecd_multiplier.sv",
    "rtl/ecd_cic.sv",
    "rtl/ecd_rotation.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ecd_frontend_tb",
    "files": [
      "model/ecd_model_pkg.sv",
      "tb/ecd_frontend_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturation +seed=3",
      "+test=resets +seed=4",
      "+test=registers +seed=5"
    ]
  },
  "spec": [
    "doc/interface.rst",
    "doc/specification.rst"
  ],
  "model": "model/ecd_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/frontend/setup.tcl",
    "sdc": [
      "constraints/frontend_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}

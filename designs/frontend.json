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
    "top": "ecd_chip_tb",
    "files": [
      "rtl/ecd_adc_capture.sv",
      "rtl/ecd_angle_tracker.sv",
      "rtl/ecd_chip.sv",
      "rtl/ecd_clock_gate.sv",
      "rtl/ecd_clock_mux.sv",
      "rtl/ecd_clock_reset.sv",
      "rtl/ecd_core.sv",
      "rtl/ecd_dac_output.sv",
      "rtl/ecd_framer.sv",
      "rtl/ecd_notch.sv",
      "rtl/ecd_output_register.sv",
      "rtl/ecd_register_file.sv",
      "rtl/ecd_resampler.sv",
      "rtl/ecd_reset_bypass.sv",
      "rtl/ecd_reset_sync.sv",
      "rtl/ecd_scan_gate.sv",
      "rtl/ecd_spi_slave.sv",
      "rtl/ecd_sram_512x64.sv",
      "rtl/ecd_sync.sv",
      "model/ecd_model_pkg.sv",
      "tb/ecd_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_core.u_frontend",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=index",
      "+test=conflicts",
      "+test=dense"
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

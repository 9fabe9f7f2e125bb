{
  "top": "ecd_chip",
  "files": [
    "build/metal/src/rtl/ecd_pkg.sv",
    "build/metal/src/rtl/ecd_adc_capture.sv",
    "build/metal/src/rtl/ecd_angle_tracker.sv",
    "build/metal/src/rtl/ecd_chip.sv",
    "build/metal/src/rtl/ecd_cic.sv",
    "build/metal/src/rtl/ecd_clock_gate.sv",
    "build/metal/src/rtl/ecd_clock_mux.sv",
    "build/metal/src/rtl/ecd_clock_reset.sv",
    "build/metal/src/rtl/ecd_core.sv",
    "build/metal/src/rtl/ecd_dac_output.sv",
    "build/metal/src/rtl/ecd_excitation.sv",
    "build/metal/src/rtl/ecd_framer.sv",
    "build/metal/src/rtl/ecd_frontend.sv",
    "build/metal/src/rtl/ecd_frontend_registers.sv",
    "build/metal/src/rtl/ecd_mixer.sv",
    "build/metal/src/rtl/ecd_multiplier.sv",
    "build/metal/src/rtl/ecd_nco_bank.sv",
    "build/metal/src/rtl/ecd_notch.sv",
    "build/metal/src/rtl/ecd_output_register.sv",
    "build/metal/src/rtl/ecd_register_file.sv",
    "build/metal/src/rtl/ecd_resampler.sv",
    "build/metal/src/rtl/ecd_reset_bypass.sv",
    "build/metal/src/rtl/ecd_reset_sync.sv",
    "build/metal/src/rtl/ecd_rotation.sv",
    "build/metal/src/rtl/ecd_scan_gate.sv",
    "build/metal/src/rtl/ecd_sine_cosine.sv",
    "build/metal/src/rtl/ecd_sine_table.sv",
    "build/metal/src/rtl/ecd_spi_slave.sv",
    "build/metal/src/rtl/ecd_sram_512x64.sv",
    "build/metal/src/rtl/ecd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "adc_dclk",
      "period_ns": 25.51,
      "target_ns": 25.51
    },
    {
      "port": "spi_sclk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "defines": [
    "FUNCTIONAL"
  ],
  "bench": {
    "top": "ecd_chip_tb",
    "files": [
      "build/metal/src/model/ecd_model_pkg.sv",
      "build/metal/src/tb/ecd_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=index",
      "+test=conflicts",
      "+test=dense",
      "+test=threshold",
      "+test=alarm"
    ]
  },
  "spec": [
    "doc/interface.rst",
    "doc/specification.rst"
  ],
  "model": "build/metal/src/model/ecd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ecd_frontend"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/setup.tcl",
    "sdc": [
      "constraints/chip_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_adc_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

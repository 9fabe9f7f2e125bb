module ecd_clock_reset
  import ecd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_dclk,
  input  logic       spi_sclk,
  input  logic       test_mode,
  input  logic       dp_reset_bit,
  input  logic       adc_reset_bit,
  output logic       core_rst_n,
  output logic       dp_rst_n,
  output logic       adc_clk,
  output logic       adc_rst_n,
  output logic       adc_chip_rst_n,
  output logic       adc_core_rst_n,
  output logic       spi_clk,
  output logic       smp_div_clk,
  output logic       smp_rst_n,
  output logic       out_div_clk,
  output logic       out_rst_n,
  output logic       sample_slot,
  output logic [2:0] slot_cycle,
  output logic       out_strobe,
  output logic       dp_release
);

  localparam logic [2:0] LAST_SLOT_CYCLE = 3'(SLOT_CYCLES - 1);
  localparam logic [2:0] SMP_HIGH_CYCLES = 3'(SLOT_CYCLES / 2);
  localparam logic [1:0] LAST_OUT_CYCLE = 2'(OUT_CLOCK_DIVIDE - 1);
  localparam logic [1:0] OUT_HIGH_CYCLES = 2'(OUT_CLOCK_DIVIDE / 2);

  logic [2:0] slot_next;
  logic [1:0] out_cycle;
  logic [1:0] out_next;
  logic smp_divider;
  logic out_divider;
  logic datapath_active;
  logic capture_active;
  logic capture_hold;
  logic adc_reset_source;
  logic adc_reset_request;

  // chip reset
  ecd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // slot counter and core/6 divider
  // the counters start in their last cycle, so the first edge after reset opens slot cycle 0
  // with a full high phase on both forwarded clocks
  assign slot_next = (slot_cycle == LAST_SLOT_CYCLE) ? 3'd0 : slot_cycle + 3'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_cycle <= LAST_SLOT_CYCLE;
      sample_slot <= 1'b0;
      smp_divider <= 1'b0;
    end else begin
      slot_cycle <= slot_next;
      sample_slot <= (slot_next == 3'd0);
      smp_divider <= (slot_next < SMP_HIGH_CYCLES);
    end
  end

  // output counter and core/4 divider
  assign out_next = out_cycle + 2'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_cycle <= LAST_OUT_CYCLE;
      out_strobe <= 1'b0;
      out_divider <= 1'b0;
    end else begin
      out_cycle <= out_next;
      out_strobe <= (out_next == 2'd1);
      out_divider <= (out_next < OUT_HIGH_CYCLES);
    end
  end

  // test-mode clock muxes
  ecd_clock_mux u_smp_clock_mux (
    .functional_clk(smp_divider),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(smp_div_clk)
  );

  ecd_clock_mux u_out_clock_mux (
    .functional_clk(out_divider),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(out_div_clk)
  );

  ecd_clock_mux u_adc_clock_mux (
    .functional_clk(adc_dclk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(adc_clk)
  );

  ecd_clock_mux u_spi_clock_mux (
    .functional_clk(spi_sclk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(spi_clk)
  );

  // datapath and capture resets from the control bits
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_active <= 1'b0;
      capture_active <= 1'b0;
      capture_hold <= 1'b0;
      dp_release <= 1'b0;
    end else begin
      datapath_active <= ~dp_reset_bit;
      capture_active <= ~adc_reset_bit;
      capture_hold <= adc_reset_bit;
      dp_release <= ~dp_reset_bit & ~datapath_active;
    end
  end

  ecd_reset_bypass u_dp_reset_bypass (
    .functional_rst_n(datapath_active),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(dp_rst_n)
  );

  ecd_reset_bypass u_adc_core_reset_bypass (
    .functional_rst_n(capture_active),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_core_rst_n)
  );

  // resets of the other clock domains
  // the adc side takes the pad directly, so that it leaves the chip reset on its own second edge
  // rather than behind the core synchronizer
  assign adc_reset_source = rst_n & ~capture_hold;

  ecd_reset_bypass u_adc_reset_source_bypass (
    .functional_rst_n(adc_reset_source),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_reset_request)
  );

  ecd_reset_sync u_adc_reset_sync (
    .clk(adc_clk),
    .rst_n(adc_reset_request),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n)
  );

  // the chip reset alone in the adc domain, for the overflow toggle, which a capture reset must not clear
  ecd_reset_sync u_adc_chip_reset_sync (
    .clk(adc_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_chip_rst_n)
  );

  ecd_reset_sync u_smp_reset_sync (
    .clk(smp_div_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n)
  );

  ecd_reset_sync u_out_reset_sync (
    .clk(out_div_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(out_rst_n)
  );

endmodule

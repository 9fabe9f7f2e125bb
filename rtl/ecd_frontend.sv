module ecd_frontend
  import ecd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_rst_n,
  input  logic                       sample_slot,
  input  logic                       sample_valid,
  input  logic [ADC_BITS-1:0]        sample_coil0,
  input  logic [ADC_BITS-1:0]        sample_coil1,
  input  logic                       cfg_write,
  input  logic                       cfg_read,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [DATA_BITS-1:0]       cfg_wdata,
  output logic [DATA_BITS-1:0]       cfg_rdata,
  output logic                       exc_valid,
  output logic [DAC_BITS-1:0]        exc_data,
  output logic                       iq_valid,
  output logic [3:0]                 iq_stream,
  output logic [IQ_BITS-1:0]         iq_data,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out
);

  logic [8:1] slot_stage;
  logic [NUM_TONES-1:0][PHASE_BITS-1:0] frequency_word;
  logic [NUM_TONES-1:0][15:0] amplitude;
  logic [NUM_TONES-1:0][DATA_BITS-1:0] reference;
  logic [9:0] angle;
  logic signed [TRIG_BITS-1:0] sine;
  logic signed [TRIG_BITS-1:0] minus_sine;
  logic signed [TRIG_BITS-1:0] cosine;
  logic [3:0][PRODUCT_BITS-1:0] product;
  logic comb_valid;
  logic [3:0] comb_stream;
  logic [IQ_BITS-1:0] comb_data;
  logic unused_test;

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_en, scan_in};

  ecd_frontend_registers u_registers (
    .clk(clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .frequency_word(frequency_word),
    .amplitude(amplitude),
    .reference(reference)
  );

  // slot schedule: stage k is high k cycles after sample_slot, tone t a cycle after tone t - 1
  //   1 + t  phase of tone t at the ring head, table read
  //   2 + t  multipliers, first stage
  //   3      decimation block check
  //   4 + t  integrators and excitation sum of tone t
  //   7      comb drain start after the last slot of a block
  //   8      excitation word saturated, exc_valid in the cycle after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage <= '0;
    end else begin
      slot_stage <= {slot_stage[7:1], sample_slot};
    end
  end

  ecd_nco_bank u_nco_bank (
    .clk(clk),
    .rst_n(rst_n),
    .tone_active(slot_stage[1 +: NUM_TONES]),
    .frequency_word(frequency_word),
    .angle(angle)
  );

  ecd_sine_cosine u_sine_cosine (
    .clk(clk),
    .rst_n(rst_n),
    .angle(angle),
    .sine(sine),
    .minus_sine(minus_sine),
    .cosine(cosine)
  );

  ecd_excitation u_excitation (
    .clk(clk),
    .rst_n(rst_n),
    .tone_active(slot_stage[2 +: NUM_TONES]),
    .amplitude(amplitude),
    .sine(sine),
    .sum_first(slot_stage[4]),
    .sum_enable(|slot_stage[4 +: NUM_TONES]),
    .word_ready(slot_stage[8]),
    .exc_valid(exc_valid),
    .exc_data(exc_data)
  );

  ecd_mixer u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .sample_slot(sample_slot),
    .sample_valid(sample_valid),
    .sample_coil0(sample_coil0),
    .sample_coil1(sample_coil1),
    .minus_sine(minus_sine),
    .cosine(cosine),
    .product(product)
  );

  ecd_cic u_cic (
    .clk(clk),
    .rst_n(rst_n),
    .sample_slot(sample_slot),
    .block_check(slot_stage[3]),
    .integrate(|slot_stage[4 +: NUM_TONES]),
    .drain_check(slot_stage[7]),
    .product(product),
    .comb_valid(comb_valid),
    .comb_stream(comb_stream),
    .comb_data(comb_data)
  );

  ecd_rotation u_rotation (
    .clk(clk),
    .rst_n(rst_n),
    .comb_valid(comb_valid),
    .comb_stream(comb_stream),
    .comb_data(comb_data),
    .reference(reference),
    .iq_valid(iq_valid),
    .iq_stream(iq_stream),
    .iq_data(iq_data)
  );

endmodule

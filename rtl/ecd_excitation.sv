module ecd_excitation
  import ecd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_TONES-1:0]               tone_active,
  input  logic [NUM_TONES-1:0][15:0]         amplitude,
  input  logic signed [TRIG_BITS-1:0]        sine,
  input  logic                               sum_first,
  input  logic                               sum_enable,
  input  logic                               word_ready,
  output logic                               exc_valid,
  output logic [DAC_BITS-1:0]                exc_data
);

  localparam int PRODUCT_WIDTH = 17 + TRIG_BITS;
  localparam int SUM_BITS = PRODUCT_WIDTH + 2;
  localparam int SUM_SHIFT = 18;
  localparam logic signed [SUM_BITS-1:0] SUM_ROUNDING = SUM_BITS'(1 << (SUM_SHIFT - 1));
  localparam logic signed [SUM_BITS-SUM_SHIFT-1:0] DAC_MAX = (SUM_BITS-SUM_SHIFT)'((1 << (DAC_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-SUM_SHIFT-1:0] DAC_MIN = (SUM_BITS-SUM_SHIFT)'(-(1 << (DAC_BITS - 1)));

  logic [15:0] selected_amplitude;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] sum_base;
  logic signed [SUM_BITS-SUM_SHIFT-1:0] scaled;

  // amplitude of the tone whose sine enters the multiplier
  always_comb begin
    selected_amplitude = '0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone_active[t]) begin
        selected_amplitude = selected_amplitude | amplitude[t];
      end
    end
  end

  ecd_multiplier #(
    .A_BITS(17),
    .B_BITS(TRIG_BITS)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a({1'b0, selected_amplitude}),
    .b(sine),
    .product(product)
  );

  // sum over the tones, starting from the rounding constant
  assign sum_base = sum_first ? SUM_ROUNDING : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (sum_enable) begin
      sum <= sum_base + SUM_BITS'(product);
    end
  end

  // saturate to the dac width
  assign scaled = (SUM_BITS-SUM_SHIFT)'(sum >>> SUM_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exc_valid <= 1'b0;
      exc_data <= '0;
    end else begin
      exc_valid <= word_ready;
      if (word_ready) begin
        if (scaled > DAC_MAX) begin
          exc_data <= DAC_MAX[DAC_BITS-1:0];
        end else if (scaled < DAC_MIN) begin
          exc_data <= DAC_MIN[DAC_BITS-1:0];
        end else begin
          exc_data <= scaled[DAC_BITS-1:0];
        end
      end
    end
  end

endmodule

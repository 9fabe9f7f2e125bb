module ecd_mixer
  import ecd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               sample_slot,
  input  logic                               sample_valid,
  input  logic [ADC_BITS-1:0]                sample_coil0,
  input  logic [ADC_BITS-1:0]                sample_coil1,
  input  logic signed [TRIG_BITS-1:0]        minus_sine,
  input  logic signed [TRIG_BITS-1:0]        cosine,
  output logic [3:0][PRODUCT_BITS-1:0]       product
);

  logic [NUM_COILS-1:0][ADC_BITS-1:0] sample;

  // an empty slot mixes zeros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (sample_slot) begin
      sample[0] <= sample_valid ? sample_coil0 : '0;
      sample[1] <= sample_valid ? sample_coil1 : '0;
    end
  end

  // in stream order: coil 0 I, coil 0 Q, coil 1 I, coil 1 Q
  for (genvar c = 0; c < NUM_COILS; c++) begin : gen_coil
    ecd_multiplier #(
      .A_BITS(ADC_BITS),
      .B_BITS(TRIG_BITS),
      .ROUNDING(32),
      .SHIFT(ADC_BITS + TRIG_BITS - PRODUCT_BITS)
    ) u_in_phase (
      .clk(clk),
      .rst_n(rst_n),
      .a(sample[c]),
      .b(cosine),
      .product(product[2*c])
    );

    ecd_multiplier #(
      .A_BITS(ADC_BITS),
      .B_BITS(TRIG_BITS),
      .ROUNDING(32),
      .SHIFT(ADC_BITS + TRIG_BITS - PRODUCT_BITS)
    ) u_quadrature (
      .clk(clk),
      .rst_n(rst_n),
      .a(sample[c]),
      .b(minus_sine),
      .product(product[2*c+1])
    );
  end

endmodule

module ecd_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter int ROUNDING = 0,
  parameter int SHIFT = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_BITS-1:0]          a,
  input  logic signed [B_BITS-1:0]          b,
  output logic signed [A_BITS+B_BITS-SHIFT-1:0] product
);

  localparam int LOW_BITS = A_BITS + 9;
  localparam int HIGH_BITS = A_BITS + B_BITS - 8;
  localparam int FULL_BITS = A_BITS + B_BITS;

  logic signed [LOW_BITS-1:0] low_product;
  logic signed [HIGH_BITS-1:0] high_product;
  logic signed [FULL_BITS-1:0] low_extended;
  logic signed [FULL_BITS-1:0] high_shifted;

  // stage 1: a times the unsigned low byte and the signed upper part of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= LOW_BITS'(a * $signed({1'b0, b[7:0]}));
      high_product <= HIGH_BITS'(a * $signed(b[B_BITS-1:8]));
    end
  end

  // stage 2: sum, rounding constant and shift
  assign low_extended = FULL_BITS'(low_product);
  assign high_shifted = {high_product, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (A_BITS+B_BITS-SHIFT)'((high_shifted + low_extended + FULL_BITS'(ROUNDING)) >>> SHIFT);
    end
  end

endmodule

module ecd_sine_cosine
  import ecd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [9:0]                  angle,
  output logic signed [TRIG_BITS-1:0] sine,
  output logic signed [TRIG_BITS-1:0] minus_sine,
  output logic signed [TRIG_BITS-1:0] cosine
);

  logic [1:0] quadrant;
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic sine_negative;
  logic cosine_negative;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic signed [TRIG_BITS-1:0] sine_positive;
  logic signed [TRIG_BITS-1:0] cosine_positive;

  // quarter-wave folding, the cosine is a quarter turn ahead
  assign quadrant = angle[9:8];
  assign sine_index = angle[7:0] ^ {8{quadrant[0]}};
  assign cosine_index = angle[7:0] ^ {8{~quadrant[0]}};
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  ecd_sine_table u_sine_table (
    .index(sine_index),
    .magnitude(sine_magnitude)
  );

  ecd_sine_table u_cosine_table (
    .index(cosine_index),
    .magnitude(cosine_magnitude)
  );

  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      minus_sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_negative ? -sine_positive : sine_positive;
      minus_sine <= sine_negative ? sine_positive : -sine_positive;
      cosine <= cosine_negative ? -cosine_positive : cosine_positive;
    end
  end

endmodule

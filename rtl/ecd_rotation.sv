module ecd_rotation
  import ecd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                comb_valid,
  input  logic [3:0]                          comb_stream,
  input  logic [IQ_BITS-1:0]                  comb_data,
  input  logic [NUM_TONES-1:0][DATA_BITS-1:0] reference,
  output logic                                iq_valid,
  output logic [3:0]                          iq_stream,
  output logic [IQ_BITS-1:0]                  iq_data
);

  localparam int HALF_BITS = IQ_BITS / 2;
  localparam int PRODUCT_WIDTH = HALF_BITS + 1 + TRIG_BITS;
  localparam int SUM_BITS = 36;
  localparam int SUM_SHIFT = 15;
  localparam logic signed [SUM_BITS-1:0] SUM_ROUNDING = SUM_BITS'(1 << (SUM_SHIFT - 1));
  localparam logic signed [SUM_BITS-1:0] IQ_MAX = SUM_BITS'((64'sd1 <<< (IQ_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] IQ_MIN = SUM_BITS'(-(64'sd1 <<< (IQ_BITS - 1)));

  logic [IQ_BITS-1:0] operand_i;
  logic [IQ_BITS-1:0] operand_q;
  logic [2:0] pair;
  logic [DATA_BITS-1:0] reference_hold;
  logic [TRIG_BITS-1:0] reference_cosine;
  logic [TRIG_BITS-1:0] reference_sine;

  logic step_active;
  logic [2:0] step;
  logic [IQ_BITS-1:0] piece_source;
  logic signed [HALF_BITS:0] piece;
  logic signed [TRIG_BITS-1:0] coefficient;
  logic signed [PRODUCT_WIDTH-1:0] product;

  logic [1:0] sum_active;
  logic [1:0][2:0] sum_step;
  logic sum_done;
  logic [2:0] done_pair;
  logic done_quadrature;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] sum_base;
  logic signed [SUM_BITS-1:0] term;
  logic subtract;

  // operand pair, and the reference of its tone taken once for both coils
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= '0;
      operand_q <= '0;
      pair <= '0;
      reference_hold <= '0;
    end else if (comb_valid) begin
      if (comb_stream[0]) begin
        operand_q <= comb_data;
        pair <= comb_stream[3:1];
        if (!comb_stream[1]) begin
          reference_hold <= reference[comb_stream[3:2]];
        end
      end else begin
        operand_i <= comb_data;
      end
    end
  end

  assign reference_cosine = reference_hold[TRIG_BITS-1:0];
  assign reference_sine = reference_hold[DATA_BITS-1 -: TRIG_BITS];

  // eight products per pair, step = {output Q, upper half, operand Q}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step <= '0;
    end else if (comb_valid && comb_stream[0]) begin
      step_active <= 1'b1;
      step <= '0;
    end else if (step_active) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        step_active <= 1'b0;
      end
    end
  end

  assign piece_source = step[0] ? operand_q : operand_i;
  assign piece = step[1] ? $signed({piece_source[IQ_BITS-1], piece_source[IQ_BITS-1 -: HALF_BITS]})
                         : $signed({1'b0, piece_source[HALF_BITS-1:0]});
  assign coefficient = (step[0] ^ step[2]) ? reference_sine : reference_cosine;

  ecd_multiplier #(
    .A_BITS(HALF_BITS + 1),
    .B_BITS(TRIG_BITS)
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .a(piece),
    .b(coefficient),
    .product(product)
  );

  // step control follows the multiplier's two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active <= '0;
      sum_step <= '0;
    end else begin
      sum_active <= {sum_active[0], step_active};
      sum_step <= {sum_step[0], step};
    end
  end

  // lower halves first, then the upper halves at twice the weight after the shift:
  // ((H << 16) + L + 2^14) >>> 15 = 2H + ((L + 2^14) >>> 15)
  assign subtract = !sum_step[1][2] && sum_step[1][0];

  always_comb begin
    case (sum_step[1][1:0])
      2'd0: sum_base = SUM_ROUNDING;
      2'd2: sum_base = sum >>> SUM_SHIFT;
      default: sum_base = sum;
    endcase
  end

  assign term = sum_step[1][1] ? SUM_BITS'(product) <<< 1 : SUM_BITS'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (sum_active[1]) begin
      sum <= subtract ? sum_base - term : sum_base + term;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      done_pair <= '0;
      done_quadrature <= 1'b0;
    end else begin
      sum_done <= sum_active[1] && sum_step[1][1:0] == 2'd3;
      done_pair <= pair;
      done_quadrature <= sum_step[1][2];
    end
  end

  // saturate to 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
      iq_stream <= '0;
      iq_data <= '0;
    end else begin
      iq_valid <= sum_done;
      if (sum_done) begin
        iq_stream <= {done_pair, done_quadrature};
        if (sum > IQ_MAX) begin
          iq_data <= IQ_MAX[IQ_BITS-1:0];
        end else if (sum < IQ_MIN) begin
          iq_data <= IQ_MIN[IQ_BITS-1:0];
        end else begin
          iq_data <= sum[IQ_BITS-1:0];
        end
      end
    end
  end

endmodule

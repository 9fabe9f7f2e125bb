module ecd_cic
  import ecd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         sample_slot,
  input  logic                         block_check,
  input  logic                         integrate,
  input  logic                         drain_check,
  input  logic [3:0][PRODUCT_BITS-1:0] product,
  output logic                         comb_valid,
  output logic [3:0]                   comb_stream,
  output logic [IQ_BITS-1:0]           comb_data
);

  localparam int PAIRS = 2 * NUM_TONES;
  localparam int DRAIN_PHASES = 16;

  logic [5:0] slot_count;
  logic block_end;

  logic [NUM_TONES-1:0][3:0][CIC_BITS-1:0] integrator1;
  logic [NUM_TONES-1:0][3:0][CIC_BITS-1:0] integrator2;
  logic [NUM_TONES-1:0][3:0][CIC_BITS-1:0] integrator3;
  logic [3:0][CIC_BITS-1:0] integrator1_next;
  logic [3:0][CIC_BITS-1:0] integrator2_next;
  logic [3:0][CIC_BITS-1:0] integrator3_next;
  logic [3:0][CIC_BITS-1:0] integrator3_sum;
  logic [NUM_TONES-1:0][3:0][CIC_BITS-1:0] block_sum;

  logic drain_active;
  logic [2:0] pair;
  logic [3:0] drain_phase;
  logic comb_step;
  logic drain_tone_done;
  logic [CIC_BITS-1:0] comb_input;
  logic [CIC_BITS-1:0] comb_difference;
  logic [4*NUM_TONES-1:0][CIC_BITS-1:0] comb1_delay;
  logic [4*NUM_TONES-1:0][CIC_BITS-1:0] comb2_delay;
  logic [CIC_BITS-1:0] comb2;
  logic [CIC_BITS-1:0] comb2_previous;
  logic second_pending;
  logic [3:0] second_stream;

  // slots of the decimation block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (sample_slot) begin
      slot_count <= slot_count + 6'd1;
    end
  end

  // checked after the count has stepped, so 0 marks the last slot of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
    end else if (block_check) begin
      block_end <= slot_count == 6'd0;
    end
  end

  // integrators of the tone at the head of the ring, four streams at once
  // integrator3 holds i3 less its value at the last decimation, so its sum at
  // the end of a block is the first comb output and it restarts from zero
  for (genvar k = 0; k < 4; k++) begin : gen_stream
    assign integrator1_next[k] = integrator1[0][k] + CIC_BITS'($signed(product[k]));
    assign integrator2_next[k] = integrator2[0][k] + integrator1[0][k];
    assign integrator3_sum[k] = integrator3[0][k] + integrator2[0][k];
    assign integrator3_next[k] = block_end ? '0 : integrator3_sum[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (integrate) begin
      integrator1 <= {integrator1_next, integrator1[NUM_TONES-1:1]};
      integrator2 <= {integrator2_next, integrator2[NUM_TONES-1:1]};
      integrator3 <= {integrator3_next, integrator3[NUM_TONES-1:1]};
    end
  end

  // block sums queue up in tone order for the comb
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum <= '0;
    end else if ((integrate && block_end) || drain_tone_done) begin
      block_sum <= {integrator3_sum, block_sum[NUM_TONES-1:1]};
    end
  end

  // drain: one I/Q pair every 16 cycles, combs in phases 0 and 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      pair <= '0;
      drain_phase <= '0;
    end else if (drain_check && block_end) begin
      drain_active <= 1'b1;
      pair <= '0;
      drain_phase <= '0;
    end else if (drain_active) begin
      drain_phase <= drain_phase + 4'd1;
      if (drain_phase == 4'(DRAIN_PHASES - 1)) begin
        pair <= pair + 3'd1;
        if (pair == 3'(PAIRS - 1)) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  assign comb_step = drain_active && drain_phase[3:1] == 3'd0;
  assign drain_tone_done = drain_active && pair[0] && drain_phase == 4'd1;

  // first comb stage, the comb delays circulate one stream per step
  assign comb_input = block_sum[0][{pair[0], drain_phase[0]}];
  assign comb_difference = comb_input - comb1_delay[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_delay <= '0;
      comb2_delay <= '0;
      comb2 <= '0;
      comb2_previous <= '0;
    end else if (comb_step) begin
      comb1_delay <= {comb_input, comb1_delay[4*NUM_TONES-1:1]};
      comb2_delay <= {comb_difference, comb2_delay[4*NUM_TONES-1:1]};
      comb2 <= comb_difference;
      comb2_previous <= comb2_delay[0];
    end
  end

  // second comb stage, keeping y = c3[41:10]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_stream <= '0;
      comb_valid <= 1'b0;
      comb_stream <= '0;
      comb_data <= '0;
    end else begin
      second_pending <= comb_step;
      second_stream <= {pair, drain_phase[0]};
      comb_valid <= second_pending;
      if (second_pending) begin
        comb_stream <= second_stream;
        comb_data <= IQ_BITS'((comb2 - comb2_previous) >> (CIC_BITS - IQ_BITS));
      end
    end
  end

endmodule

module ecd_angle_tracker
  import ecd_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  enc_a,
  input  logic                  enc_b,
  input  logic                  enc_z,
  input  logic [3:0]            kp_shift,
  input  logic [3:0]            ki_shift,
  input  logic                  direction,
  input  logic                  index_enable,
  input  logic [COUNT_BITS-1:0] index_count,
  output logic [ANGLE_BITS-1:0] angle,
  output logic [COUNT_BITS-1:0] count,
  output logic                  ref_valid,
  output logic                  bin_event,
  output logic [BIN_BITS-1:0]   bin_index,
  output logic                  realign,
  output logic                  index_mismatch,
  output logic                  encoder_error
);

  localparam int FRACTION_BITS = ANGLE_BITS - COUNT_BITS;
  localparam logic signed [COUNT_BITS-1:0] INDEX_WINDOW = 4;
  localparam int REALIGN_RUN = 3;

  logic                  a_sync;
  logic                  b_sync;
  logic                  z_sync;
  logic                  a_last;
  logic                  b_last;
  logic                  index_last;
  logic [1:0]            settle_count;
  logic                  armed;
  logic [1:0]            position_now;
  logic [1:0]            position_last;
  logic [1:0]            position_change;
  logic                  step_up;
  logic                  step_down;
  logic                  double_change;
  logic [COUNT_BITS-1:0] count_stepped;
  logic                  index_edge;
  logic [COUNT_BITS-1:0] index_offset;
  logic                  index_close;
  logic                  offset_repeats;
  logic [1:0]            mismatch_run;
  logic [COUNT_BITS-1:0] mismatch_offset;
  logic                  mismatch;
  logic                  run_complete;
  logic                  full_realign;
  logic                  count_realign;
  logic [COUNT_BITS-1:0] count_next;
  logic [ANGLE_BITS-1:0] phase_error;
  logic [ANGLE_BITS-1:0] velocity;
  logic [ANGLE_BITS-1:0] error_next;
  logic [ANGLE_BITS-1:0] velocity_next;
  logic [ANGLE_BITS-1:0] angle_next;
  logic [BIN_BITS-1:0]   bin_now;
  logic [BIN_BITS-1:0]   bin_last;
  logic [BIN_BITS-1:0]   bin_target;
  logic                  crossing;

  // encoder synchronizers
  ecd_sync u_sync_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(enc_a),
    .sync_out(a_sync)
  );

  ecd_sync u_sync_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(enc_b),
    .sync_out(b_sync)
  );

  ecd_sync u_sync_z (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(enc_z),
    .sync_out(z_sync)
  );

  // the synchronizers and last-state registers leave reset at 0, not at the encoder's state, so decoding
  // waits until both hold pad samples: a resting encoder then gives no step, error or index after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!armed) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign armed = (settle_count == 2'd3);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_last <= 1'b0;
      b_last <= 1'b0;
      index_last <= 1'b0;
    end else begin
      a_last <= a_sync;
      b_last <= b_sync;
      index_last <= z_sync & a_sync & b_sync;
    end
  end

  // x4 decoder, states 00 10 11 01 forward
  assign position_now = {b_sync, a_sync ^ b_sync};
  assign position_last = {b_last, a_last ^ b_last};
  assign position_change = position_now - position_last;
  assign step_up = armed & (position_change == 2'd1);
  assign step_down = armed & (position_change == 2'd3);
  assign double_change = armed & (position_change == 2'd2);

  always_comb begin
    count_stepped = count;
    if (step_up) begin
      count_stepped = count + 1'b1;
    end else if (step_down) begin
      count_stepped = count - 1'b1;
    end
  end

  // index qualification
  assign index_edge = armed & index_enable & z_sync & a_sync & b_sync & ~index_last;
  assign index_offset = count_stepped - index_count;
  assign index_close = ($signed(index_offset) <= INDEX_WINDOW) & ($signed(index_offset) >= -INDEX_WINDOW);
  assign offset_repeats = (mismatch_run != 2'd0) & (index_offset == mismatch_offset);
  assign mismatch = index_edge & ref_valid & ~index_close;
  assign run_complete = mismatch & offset_repeats & (mismatch_run == 2'(REALIGN_RUN - 1));
  assign full_realign = (index_edge & ~ref_valid) | run_complete;
  assign count_realign = index_edge & ref_valid & index_close;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mismatch_run <= '0;
      mismatch_offset <= '0;
    end else if (full_realign | count_realign) begin
      mismatch_run <= '0;
    end else if (mismatch) begin
      mismatch_offset <= index_offset;
      if (offset_repeats) begin
        mismatch_run <= mismatch_run + 2'd1;
      end else begin
        mismatch_run <= 2'd1;
      end
    end
  end

  // tracking loop
  assign count_next = (full_realign | count_realign) ? index_count : count_stepped;
  assign error_next = full_realign ? '0 : {count_next, FRACTION_BITS'(0)} - angle;
  assign velocity_next = velocity + ANGLE_BITS'($signed(phase_error) >>> ki_shift);
  assign angle_next = full_realign ? {index_count, FRACTION_BITS'(0)} : angle + velocity + ANGLE_BITS'($signed(phase_error) >>> kp_shift);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
      phase_error <= '0;
      velocity <= '0;
      angle <= '0;
    end else begin
      count <= count_next;
      phase_error <= error_next;
      velocity <= velocity_next;
      angle <= angle_next;
    end
  end

  // index status
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_valid <= 1'b0;
      realign <= 1'b0;
      index_mismatch <= 1'b0;
      encoder_error <= 1'b0;
    end else begin
      if (full_realign) begin
        ref_valid <= 1'b1;
      end
      realign <= full_realign;
      index_mismatch <= mismatch;
      encoder_error <= double_change;
    end
  end

  // bin crossings, furthest boundary only
  assign bin_now = angle[ANGLE_BITS-1 -: BIN_BITS];
  assign bin_target = direction ? bin_last - 1'b1 : bin_last + 1'b1;
  assign crossing = (bin_now == bin_target);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_last <= '0;
      bin_event <= 1'b0;
      bin_index <= '0;
    end else if (full_realign) begin
      bin_last <= index_count[COUNT_BITS-1 -: BIN_BITS];
      bin_event <= 1'b0;
    end else begin
      bin_event <= crossing;
      if (crossing) begin
        bin_last <= bin_now;
        bin_index <= bin_now;
      end
    end
  end

endmodule

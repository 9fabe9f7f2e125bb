module ecd_notch
  import ecd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              dp_rst_n,
  input  logic                                              result_valid,
  input  logic [BIN_BITS-1:0]                               result_bin,
  input  logic [15:0]                                       result_revolution,
  input  logic [NUM_STREAMS-1:0][IQ_BITS-1:0]               result_data,
  input  logic [3:0]                                        update_shift,
  input  logic [3:0]                                        output_shift,
  input  logic                                              notch_enable,
  input  logic                                              ref_valid,
  input  logic                                              clear_request,
  output logic [NUM_BACKGROUND_RAMS-1:0]                    bg_enable,
  output logic [NUM_BACKGROUND_RAMS-1:0]                    bg_write,
  output logic [NUM_BACKGROUND_RAMS-1:0][RAM_ADDR_BITS-1:0] bg_address,
  output logic [NUM_BACKGROUND_RAMS-1:0][RAM_DATA_BITS-1:0] bg_write_data,
  input  logic [NUM_BACKGROUND_RAMS-1:0][RAM_DATA_BITS-1:0] bg_read_data,
  output logic                                              grid_write,
  output logic [BIN_BITS-1:0]                               grid_address,
  output logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0]           grid_write_data,
  output logic                                              bin_done,
  output logic [BIN_BITS-1:0]                               bin_done_index,
  output logic [15:0]                                       bin_done_revolution,
  output logic [3:0]                                        bin_done_flags,
  output logic                                              clear_busy,
  output logic                                              clear_drop
);

  localparam int PAIRS = NUM_BACKGROUND_RAMS;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS - 1);
  localparam int OUT_BITS = RESIDUAL_OUT_BITS;

  typedef logic [IQ_BITS-1:0] word_t;

  logic                                  accept;
  logic                                  bin_active;
  logic [3:0]                            update_shift_bin;
  logic [3:0]                            output_shift_bin;
  logic                                  notch_enable_bin;
  logic                                  ref_valid_bin;
  logic                                  update_pass;

  logic                                  issuing;
  logic [PAIR_BITS-1:0]                  issue_pair;
  logic                                  issuing_next;
  logic [PAIR_BITS-1:0]                  issue_pair_next;

  logic                                  valid_a;
  logic [PAIR_BITS-1:0]                  pair_a;

  logic                                  valid_b;
  logic [PAIR_BITS-1:0]                  pair_b;
  logic [1:0][IQ_BITS-1:0]               value_b;
  logic [1:0][IQ_BITS-1:0]               background_b;
  logic [1:0][IQ_BITS-1:0]               residual_b;

  logic                                  valid_c;
  logic [PAIR_BITS-1:0]                  pair_c;
  logic [1:0][IQ_BITS-1:0]               background_c;
  logic [1:0][IQ_BITS-1:0]               residual_c;
  logic [1:0][IQ_BITS-1:0]               update_c;
  logic [1:0][OUT_BITS-1:0]              output_c;
  logic                                  residual_valid;
  logic                                  residual_last;
  logic                                  update_start;
  logic                                  update_write;
  logic                                  update_last;

  logic [PAIRS-1:0]                      read_next;
  logic [PAIRS-1:0]                      write_next;
  logic [RAM_ADDR_BITS-1:0]              address;
  logic [RAM_DATA_BITS-1:0]              write_data;
  logic [NUM_TONES*RAM_DATA_BITS-1:0]    grid_word;

  logic                                  background_busy;
  logic                                  clear_pending;
  logic                                  sweeping;
  logic                                  sweep_start;
  logic                                  sweep_restart;
  logic                                  sweep_next;

  function automatic word_t saturate_word(input logic [IQ_BITS:0] wide);
    word_t narrow;
    narrow = wide[IQ_BITS-1:0];
    if (wide[IQ_BITS] != wide[IQ_BITS-1]) begin
      narrow = {wide[IQ_BITS], {(IQ_BITS-1){~wide[IQ_BITS]}}};
    end
    return narrow;
  endfunction

  function automatic logic [OUT_BITS-1:0] saturate_output(input word_t wide);
    logic [OUT_BITS-1:0] narrow;
    narrow = wide[OUT_BITS-1:0];
    if (wide[IQ_BITS-1:OUT_BITS-1] != {(IQ_BITS-OUT_BITS+1){wide[IQ_BITS-1]}}) begin
      narrow = {wide[IQ_BITS-1], {(OUT_BITS-1){~wide[IQ_BITS-1]}}};
    end
    return narrow;
  endfunction

  // bin admission
  assign accept = result_valid & ~bin_active & ~clear_busy;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_shift_bin <= '0;
      output_shift_bin <= '0;
      notch_enable_bin <= 1'b0;
      ref_valid_bin <= 1'b0;
    end else if (accept) begin
      update_shift_bin <= update_shift;
      output_shift_bin <= output_shift;
      notch_enable_bin <= notch_enable;
      ref_valid_bin <= ref_valid;
    end
  end

  // passes over the pairs
  // the update pass is issued once the last residual of the bin is in stage c
  assign residual_valid = valid_c & ~update_pass;
  assign residual_last = residual_valid & (pair_c == LAST_PAIR);
  assign update_start = residual_last & notch_enable_bin;
  assign update_write = valid_c & update_pass;
  assign update_last = update_write & (pair_c == LAST_PAIR);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      update_pass <= 1'b0;
    end else begin
      update_pass <= (update_pass | update_start) & ~update_last;
    end
  end

  // read requests, one memory per cycle in pair order
  always_comb begin
    issuing_next = issuing & (issue_pair != LAST_PAIR);
    issue_pair_next = issue_pair + 1'b1;
    if (accept | update_start) begin
      issuing_next = 1'b1;
      issue_pair_next = '0;
    end
  end

  always_comb begin
    read_next = '0;
    read_next[issue_pair_next] = issuing_next;
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      issuing <= 1'b0;
      issue_pair <= '0;
      valid_a <= 1'b0;
      pair_a <= '0;
      valid_b <= 1'b0;
      pair_b <= '0;
    end else begin
      issuing <= issuing_next;
      issue_pair <= issue_pair_next;
      valid_a <= issuing;
      pair_a <= issue_pair;
      valid_b <= valid_a;
      pair_b <= pair_a;
    end
  end

  // resampled values of the pair, one cycle ahead of its read word
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      value_b <= '0;
    end else if (valid_a) begin
      value_b <= {result_data[2 * pair_a + 1], result_data[2 * pair_a]};
    end
  end

  // residual
  assign background_b = bg_read_data[pair_b];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      residual_b[i] = saturate_word({value_b[i][IQ_BITS-1], value_b[i]} - {background_b[i][IQ_BITS-1], background_b[i]});
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid_c <= 1'b0;
      pair_c <= '0;
      background_c <= '0;
      residual_c <= '0;
    end else begin
      valid_c <= valid_b;
      if (valid_b) begin
        pair_c <= pair_b;
        background_c <= background_b;
        residual_c <= residual_b;
      end
    end
  end

  // background update and output residual
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      update_c[i] = saturate_word({background_c[i][IQ_BITS-1], background_c[i]} + (IQ_BITS + 1)'($signed(residual_c[i]) >>> update_shift_bin));
      output_c[i] = saturate_output(word_t'($signed(residual_c[i]) >>> output_shift_bin));
    end
  end

  // write-back enable per pair
  always_comb begin
    write_next = '0;
    write_next[pair_c] = update_write;
  end

  // background clear
  assign background_busy = issuing | valid_a | valid_b | valid_c;
  assign sweep_start = (clear_request | clear_pending) & ~sweeping & ~background_busy & ~accept;
  assign sweep_restart = sweeping & clear_request;
  assign sweep_next = sweep_start | (sweeping & (sweep_restart | (address != '1)));

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clear_pending <= 1'b0;
      sweeping <= 1'b0;
      clear_drop <= 1'b0;
    end else begin
      clear_pending <= (clear_pending | clear_request) & ~sweep_start & ~sweeping;
      sweeping <= sweep_next;
      clear_drop <= result_valid & clear_busy;
    end
  end

  assign clear_busy = clear_pending | sweeping;

  // memory requests, straight from registers
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bg_enable <= '0;
      bg_write <= '0;
      address <= '0;
      write_data <= '0;
    end else begin
      bg_enable <= read_next | write_next | {PAIRS{sweep_next}};
      bg_write <= write_next | {PAIRS{sweep_next}};
      if (accept) begin
        address <= result_bin;
      end else if (sweep_start | sweep_restart) begin
        address <= '0;
      end else if (sweeping) begin
        address <= address + 1'b1;
      end
      if (sweep_start) begin
        write_data <= '0;
      end else if (update_write) begin
        write_data <= update_c;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      bg_address[j] = address;
      bg_write_data[j] = write_data;
    end
  end

  // output grid word and completion
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      grid_word <= '0;
    end else if (residual_valid) begin
      // a decoded write: one simulator misplaced the flattened form of an indexed part-select here
      for (int j = 0; j < PAIRS; j++) begin
        if (pair_c == PAIR_BITS'(j)) begin
          grid_word[j * 2 * OUT_BITS +: 2 * OUT_BITS] <= output_c;
        end
      end
    end
  end

  assign grid_write_data = grid_word;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bin_active <= 1'b0;
      grid_write <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      bin_active <= (bin_active | accept) & ~bin_done;
      grid_write <= residual_last;
      bin_done <= (grid_write & ~notch_enable_bin) | update_last;
    end
  end

  // bin identity, held by the resampler until its next result
  assign grid_address = result_bin;
  assign bin_done_index = result_bin;
  assign bin_done_revolution = result_revolution;
  assign bin_done_flags = {2'b00, notch_enable_bin, ref_valid_bin};

endmodule

module ecd_resampler
  import ecd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  dp_rst_n,
  input  logic                                  sample_slot,
  input  logic                                  iq_valid,
  input  logic [3:0]                            iq_stream,
  input  logic [IQ_BITS-1:0]                    iq_data,
  input  logic                                  bin_event,
  input  logic [BIN_BITS-1:0]                   bin_index,
  output logic                                  result_valid,
  output logic [BIN_BITS-1:0]                   result_bin,
  output logic [15:0]                           result_revolution,
  output logic [NUM_STREAMS-1:0][IQ_BITS-1:0]   result_data,
  output logic                                  bin_overrun,
  output logic [15:0]                           revolution
);

  localparam int SLOT_BITS = $clog2(CIC_DECIMATION);
  localparam int HALF_BITS = SLOT_BITS / 2;
  localparam int DIFFERENCE_BITS = IQ_BITS + 1;
  localparam int PARTIAL_BITS = DIFFERENCE_BITS + HALF_BITS;
  localparam int PRODUCT_BITS_FULL = DIFFERENCE_BITS + SLOT_BITS;
  localparam int SUM_BITS = IQ_BITS + 2;
  localparam logic [3:0] LAST_STREAM = 4'(NUM_STREAMS - 1);

  logic [SLOT_BITS-1:0]                     slot_count;
  logic [SLOT_BITS-1:0]                     block_time;
  logic [SLOT_BITS-1:0]                     fraction_now;
  logic [SLOT_BITS-1:0]                     fraction;
  logic                                     block_start;
  logic                                     waiting;
  logic                                     collecting;
  logic                                     accept;
  logic                                     block_begins;
  logic                                     take_word;
  logic                                     last_word;
  logic [15:0]                              revolution_next;
  logic [BIN_BITS-1:0]                      pending_bin;
  logic [15:0]                              pending_revolution;
  logic [SLOT_BITS-1:0]                     active_fraction;
  logic [BIN_BITS-1:0]                      active_bin;
  logic [15:0]                              active_revolution;
  logic [NUM_STREAMS-1:0][IQ_BITS-1:0]      history;

  logic                                     valid1;
  logic                                     last1;
  logic [3:0]                               stream1;
  logic [IQ_BITS-1:0]                       previous1;
  logic signed [DIFFERENCE_BITS-1:0]        difference1;

  logic                                     valid2;
  logic                                     last2;
  logic [3:0]                               stream2;
  logic [IQ_BITS-1:0]                       previous2;
  logic signed [PARTIAL_BITS-1:0]           low2;
  logic signed [PARTIAL_BITS-1:0]           high2;

  logic                                     valid3;
  logic                                     last3;
  logic [3:0]                               stream3;
  logic [IQ_BITS-1:0]                       previous3;
  logic signed [PRODUCT_BITS_FULL-1:0]      product;
  logic signed [PRODUCT_BITS_FULL-1:0]      product3;

  logic signed [SUM_BITS-1:0]               sum;
  logic [IQ_BITS-1:0]                       value;

  // slot counter and block time
  assign block_start = iq_valid & (iq_stream == 4'd0);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_count <= '0;
      block_time <= '0;
    end else begin
      if (sample_slot) begin
        slot_count <= slot_count + 1'b1;
      end
      if (block_start) begin
        block_time <= slot_count;
      end
    end
  end

  // event admission
  // an event in the cycle of stream 0 takes the new block time, so f is 0 and it waits for the next block
  // an event may wait while the one before it is still collected and computed, so it has its own f and bin
  assign fraction_now = block_start ? '0 : slot_count - block_time;
  assign block_begins = block_start & waiting;
  assign accept = bin_event & (~waiting | block_begins);
  assign take_word = iq_valid & (collecting | block_begins);
  assign last_word = take_word & (iq_stream == LAST_STREAM);

  // bin 0 opens a revolution and carries the new count
  assign revolution_next = revolution + 16'd1;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      revolution <= '0;
      waiting <= 1'b0;
      collecting <= 1'b0;
      fraction <= '0;
      pending_bin <= '0;
      pending_revolution <= '0;
      bin_overrun <= 1'b0;
    end else begin
      if (bin_event & (bin_index == '0)) begin
        revolution <= revolution_next;
      end
      if (accept) begin
        fraction <= fraction_now;
        pending_bin <= bin_index;
        pending_revolution <= (bin_index == '0) ? revolution_next : revolution;
      end
      waiting <= accept | (waiting & ~block_begins);
      collecting <= (collecting | block_begins) & ~last_word;
      bin_overrun <= bin_event & ~accept;
    end
  end

  // the event whose block is arriving
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active_fraction <= '0;
      active_bin <= '0;
      active_revolution <= '0;
    end else if (block_begins) begin
      active_fraction <= fraction;
      active_bin <= pending_bin;
      active_revolution <= pending_revolution;
    end
  end

  // last block of every stream, oldest word at the head
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      history <= '0;
    end else if (iq_valid) begin
      history <= {iq_data, history[NUM_STREAMS-1:1]};
    end
  end

  // stage 1: difference to the block before
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid1 <= 1'b0;
      last1 <= 1'b0;
    end else begin
      valid1 <= take_word;
      last1 <= last_word;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stream1 <= '0;
      previous1 <= '0;
      difference1 <= '0;
    end else if (take_word) begin
      stream1 <= iq_stream;
      previous1 <= history[0];
      difference1 <= $signed({iq_data[IQ_BITS-1], iq_data}) - $signed({history[0][IQ_BITS-1], history[0]});
    end
  end

  // stage 2: two partial products of the fraction
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid2 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      last2 <= last1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stream2 <= '0;
      previous2 <= '0;
      low2 <= '0;
      high2 <= '0;
    end else if (valid1) begin
      stream2 <= stream1;
      previous2 <= previous1;
      low2 <= difference1 * $signed({1'b0, active_fraction[HALF_BITS-1:0]});
      high2 <= difference1 * $signed({1'b0, active_fraction[SLOT_BITS-1:HALF_BITS]});
    end
  end

  // stage 3: full product
  assign product = PRODUCT_BITS_FULL'(low2) + (PRODUCT_BITS_FULL'(high2) <<< HALF_BITS);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      valid3 <= 1'b0;
      last3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      last3 <= last2;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stream3 <= '0;
      previous3 <= '0;
      product3 <= '0;
    end else if (valid2) begin
      stream3 <= stream2;
      previous3 <= previous2;
      product3 <= product;
    end
  end

  // stage 4: interpolated value, saturated
  assign sum = SUM_BITS'($signed(previous3)) + SUM_BITS'(product3 >>> SLOT_BITS);

  always_comb begin
    value = sum[IQ_BITS-1:0];
    if (sum[SUM_BITS-1] & ~(&sum[SUM_BITS-2:IQ_BITS-1])) begin
      value = {1'b1, {(IQ_BITS-1){1'b0}}};
    end else if (~sum[SUM_BITS-1] & (|sum[SUM_BITS-2:IQ_BITS-1])) begin
      value = {1'b0, {(IQ_BITS-1){1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      result_data <= '0;
    end else if (valid3) begin
      result_data[stream3] <= value;
    end
  end

  // result
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      result_valid <= 1'b0;
      result_bin <= '0;
      result_revolution <= '0;
    end else begin
      result_valid <= valid3 & last3;
      if (last_word) begin
        result_bin <= active_bin;
        result_revolution <= active_revolution;
      end
    end
  end

endmodule

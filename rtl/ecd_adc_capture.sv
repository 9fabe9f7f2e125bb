module ecd_adc_capture
  import ecd_pkg::*;
(
  input  logic                adc_clk,
  input  logic                adc_rst_n,
  input  logic                adc_chip_rst_n,
  input  logic [ADC_BITS-1:0] adc_d,
  input  logic                adc_frame,
  input  logic                clk,
  input  logic                adc_core_rst_n,
  input  logic                core_rst_n,
  input  logic                dp_rst_n,
  input  logic [2:0]          slot_cycle,
  input  logic [2:0]          read_cycle,
  output logic                sample_valid,
  output logic [ADC_BITS-1:0] sample_coil0,
  output logic [ADC_BITS-1:0] sample_coil1,
  output logic                fifo_overflow,
  output logic                empty_slot,
  output logic [2:0]          arrival_cycle
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [2:0] LAST_SLOT_CYCLE = 3'(SLOT_CYCLES - 1);

  logic [ADC_BITS-1:0] word_in;
  logic frame_in;
  logic [ADC_BITS-1:0] coil0_word;
  logic coil0_held;
  logic pair_ready;
  logic [2*ADC_BITS-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic full;
  logic write_pair;
  logic overflow_toggle;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic empty;
  logic empty_before;
  logic [2:0] slot_read_cycle;
  logic read_now;
  logic started_capture;
  logic started_datapath;
  logic overflow_sync;
  logic overflow_seen;

  // input registers at the pads
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      word_in <= '0;
      frame_in <= 1'b0;
    end else begin
      word_in <= adc_d;
      frame_in <= adc_frame;
    end
  end

  // pair assembly
  // a coil 1 word without a coil 0 word before it is dropped, and a second coil 0 word replaces the first
  assign pair_ready = ~frame_in & coil0_held;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      coil0_word <= '0;
      coil0_held <= 1'b0;
    end else begin
      coil0_held <= frame_in;
      if (frame_in) begin
        coil0_word <= word_in;
      end
    end
  end

  // write side
  assign full = (write_gray == {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]});
  assign write_pair = pair_ready & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_pair) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // a dropped pair flips the overflow toggle; the toggle, its synchronizer and its edge detector are
  // cleared by the chip reset alone, so that a capture reset cannot clear a drop still in flight
  always_ff @(posedge adc_clk or negedge adc_chip_rst_n) begin
    if (!adc_chip_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (pair_ready & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // fifo words are written before the pointer that exposes them, so they need no reset
  always_ff @(posedge adc_clk) begin
    if (write_pair) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= {word_in, coil0_word};
    end
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_pointer_sync
    ecd_sync u_sync (
      .clk(adc_clk),
      .rst_n(adc_rst_n),
      .async_in(read_gray[i]),
      .sync_out(read_gray_sync[i])
    );
  end

  // read side
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_pointer_sync
    ecd_sync u_sync (
      .clk(clk),
      .rst_n(adc_core_rst_n),
      .async_in(write_gray[i]),
      .sync_out(write_gray_sync[i])
    );
  end

  assign empty = (read_gray == write_gray_sync);
  assign read_binary_next = read_binary + 1'b1;

  // the read cycle is taken once per slot, so a register write in mid-slot cannot cause a second read
  always_ff @(posedge clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      slot_read_cycle <= 3'd0;
    end else if (slot_cycle == LAST_SLOT_CYCLE) begin
      slot_read_cycle <= (read_cycle > LAST_SLOT_CYCLE) ? LAST_SLOT_CYCLE : read_cycle;
    end
  end

  assign read_now = (slot_cycle == slot_read_cycle);

  // one pair per slot, held until the read of the next slot
  always_ff @(posedge clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      sample_valid <= 1'b0;
      sample_coil0 <= '0;
      sample_coil1 <= '0;
    end else if (read_now) begin
      sample_valid <= ~empty;
      if (empty) begin
        sample_coil0 <= '0;
        sample_coil1 <= '0;
      end else begin
        {sample_coil1, sample_coil0} <= storage[read_binary[ADDRESS_BITS-1:0]];
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // empty slots count only after a pair has been read since the capture or datapath reset
  always_ff @(posedge clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      started_capture <= 1'b0;
    end else if (read_now & ~empty) begin
      started_capture <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      started_datapath <= 1'b0;
    end else if (read_now & ~empty) begin
      started_datapath <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      empty_slot <= 1'b0;
    end else begin
      empty_slot <= read_now & empty & started_capture & started_datapath;
    end
  end

  // slot cycle of the last arrival
  always_ff @(posedge clk or negedge adc_core_rst_n) begin
    if (!adc_core_rst_n) begin
      empty_before <= 1'b1;
      arrival_cycle <= 3'd0;
    end else begin
      empty_before <= empty;
      if (empty_before & ~empty) begin
        arrival_cycle <= slot_cycle;
      end
    end
  end

  // overflow events
  ecd_sync u_overflow_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(overflow_toggle),
    .sync_out(overflow_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      fifo_overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule

module ecd_framer
  import ecd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    dp_rst_n,
  input  logic                                    out_enable,
  input  logic                                    out_strobe,
  input  logic                                    bin_done,
  input  logic [BIN_BITS-1:0]                     bin_done_index,
  input  logic [15:0]                             bin_done_revolution,
  input  logic [3:0]                              bin_done_flags,
  input  logic                                    grid_write,
  input  logic [BIN_BITS-1:0]                     grid_address,
  input  logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_write_data,
  input  logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_read_data,
  output logic [NUM_TONES-1:0]                    grid_enable,
  output logic [NUM_TONES-1:0]                    grid_write_enable,
  output logic [RAM_ADDR_BITS-1:0]                grid_ram_address,
  output logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_ram_write_data,
  output logic [3:0]                              out_nibble,
  output logic                                    record_drop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 4 + 16 + BIN_BITS;
  localparam int PAYLOAD_NIBBLES = NUM_TONES * RAM_DATA_BITS / 4;
  localparam int PAYLOAD_INDEX_BITS = $clog2(PAYLOAD_NIBBLES);
  localparam int PAYLOAD_FIRST = 12;
  localparam int CRC_FIRST = PAYLOAD_FIRST + PAYLOAD_NIBBLES;
  localparam int RECORD_NIBBLES = CRC_FIRST + 4;
  localparam int INDEX_BITS = $clog2(RECORD_NIBBLES);
  localparam logic [INDEX_BITS-1:0] LAST_NIBBLE = INDEX_BITS'(RECORD_NIBBLES - 1);
  localparam logic [15:0] SYNC_WORD = 16'hAC35;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [2:0]                             fill;
  logic                                   queue_full;
  logic                                   push;
  logic                                   pop;
  logic [ENTRY_BITS-1:0]                  head;
  logic [3:0]                             head_flags;
  logic [15:0]                            head_revolution;
  logic [BIN_BITS-1:0]                    head_bin;

  logic                                   sending;
  logic                                   read_pending;
  logic                                   read_now;
  logic [INDEX_BITS-1:0]                  nibble_index;
  logic [3:0]                             nibble;
  logic                                   in_crc_range;
  logic [NUM_TONES*RAM_DATA_BITS-1:0]     payload;
  logic [PAYLOAD_INDEX_BITS-1:0]          payload_position;
  logic [1:0]                             crc_position;
  logic [15:0]                            crc;
  logic [15:0]                            crc_next;

  // queue of finished bins
  assign queue_full = (fill == 3'(QUEUE_DEPTH));
  assign push = bin_done & out_enable & ~queue_full;
  assign pop = sending & out_strobe & (nibble_index == LAST_NIBBLE);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      queue <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      record_drop <= 1'b0;
    end else begin
      if (push) begin
        queue[write_pointer] <= {bin_done_flags, bin_done_revolution, bin_done_index};
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
      record_drop <= bin_done & out_enable & queue_full;
    end
  end

  assign head = queue[read_pointer];
  assign {head_flags, head_revolution, head_bin} = head;

  // output grid access, the notch's write first
  assign read_now = read_pending & ~grid_write;
  assign grid_enable = {NUM_TONES{grid_write | read_now}};
  assign grid_write_enable = {NUM_TONES{grid_write}};
  assign grid_ram_address = grid_write ? grid_address : head_bin;
  assign grid_ram_write_data = grid_write_data;

  // the memories' read registers hold the bin's words for the whole record, because the framer is their
  // only reader and reads again only after the last nibble
  always_comb begin
    for (int t = 0; t < NUM_TONES; t++) begin
      payload[(NUM_TONES - 1 - t) * RAM_DATA_BITS +: RAM_DATA_BITS] = grid_read_data[t];
    end
  end

  // record sequence
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      sending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (!sending && fill != '0) begin
        sending <= 1'b1;
        read_pending <= 1'b1;
      end else if (pop) begin
        sending <= 1'b0;
      end
      if (read_now) begin
        read_pending <= 1'b0;
      end
    end
  end

  // nibble of the record
  assign payload_position = PAYLOAD_INDEX_BITS'(INDEX_BITS'(CRC_FIRST - 1) - nibble_index);
  assign crc_position = 2'(LAST_NIBBLE - nibble_index);

  always_comb begin
    nibble = '0;
    if (nibble_index < INDEX_BITS'(4)) begin
      nibble = SYNC_WORD[4 * (3 - nibble_index[1:0]) +: 4];
    end else if (nibble_index == INDEX_BITS'(4)) begin
      nibble = {3'b000, head_bin[BIN_BITS-1]};
    end else if (nibble_index == INDEX_BITS'(5)) begin
      nibble = head_bin[7:4];
    end else if (nibble_index == INDEX_BITS'(6)) begin
      nibble = head_bin[3:0];
    end else if (nibble_index < INDEX_BITS'(11)) begin
      nibble = head_revolution[4 * (10 - nibble_index) +: 4];
    end else if (nibble_index == INDEX_BITS'(11)) begin
      nibble = head_flags;
    end else if (nibble_index < INDEX_BITS'(CRC_FIRST)) begin
      nibble = payload[{payload_position, 2'b00} +: 4];
    end else begin
      nibble = crc[{crc_position, 2'b00} +: 4];
    end
  end

  assign in_crc_range = (nibble_index >= INDEX_BITS'(4)) & (nibble_index < INDEX_BITS'(CRC_FIRST));

  // crc-16, four bits per nibble, most significant first
  always_comb begin
    crc_next = crc;
    for (int i = 3; i >= 0; i--) begin
      if (crc_next[15] ^ nibble[i]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ CRC_POLYNOMIAL;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      nibble_index <= '0;
      crc <= '1;
      out_nibble <= '0;
    end else if (!sending) begin
      nibble_index <= '0;
      crc <= '1;
      if (out_strobe) begin
        out_nibble <= '0;
      end
    end else if (out_strobe) begin
      out_nibble <= nibble;
      nibble_index <= nibble_index + 1'b1;
      if (in_crc_range) begin
        crc <= crc_next;
      end
    end
  end

endmodule

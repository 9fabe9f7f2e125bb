module ecd_register_file
  import ecd_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,

  input  logic                     request,
  input  logic                     request_read,
  input  logic [6:0]               request_address,
  input  logic [DATA_BITS-1:0]     request_data,
  input  logic                     frame_start,
  output logic [DATA_BITS-1:0]     read_data,
  output logic                     read_ack,

  input  logic                     fifo_overflow,
  input  logic                     empty_slot,
  input  logic                     index_mismatch,
  input  logic                     bin_overrun,
  input  logic                     record_drop,
  input  logic                     clear_drop,
  input  logic                     encoder_error,
  input  logic                     ref_valid,
  input  logic                     clear_busy,
  input  logic [2:0]               arrival_cycle,
  input  logic [ANGLE_BITS-1:0]    angle,
  input  logic [COUNT_BITS-1:0]    count,
  input  logic [15:0]              revolution,

  output logic                     dp_reset_bit,
  output logic                     adc_reset_bit,
  output logic                     out_enable,
  output logic                     notch_enable,
  output logic                     bg_clear,
  output logic [2:0]               read_cycle,
  output logic [3:0]               kp_shift,
  output logic [3:0]               ki_shift,
  output logic                     direction,
  output logic                     index_enable,
  output logic [COUNT_BITS-1:0]    index_count,
  output logic [3:0]               update_shift,
  output logic [3:0]               output_shift,
  output logic                     irq,

  output logic                     cfg_write,
  output logic                     cfg_read,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [DATA_BITS-1:0]     cfg_wdata,
  input  logic [DATA_BITS-1:0]     cfg_rdata
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] ADDRESS_ADC_TIMING = 6'h04;
  localparam logic [5:0] ADDRESS_TRACKER = 6'h05;
  localparam logic [5:0] ADDRESS_ANGLE = 6'h06;
  localparam logic [5:0] ADDRESS_POSITION = 6'h07;
  localparam logic [5:0] ADDRESS_NOTCH = 6'h08;

  localparam int EVENT_BITS = 7;
  localparam logic [DATA_BITS-1:0] ID_VALUE = {24'hECD001, 4'h0, 4'(NUM_TONES)};

  logic                     request_sync;
  logic                     request_level;
  logic                     frame_sync;
  logic                     frame_level;
  logic                     request_seen;
  logic                     frame_seen;
  logic                     frame_open;
  logic                     accept;

  logic                     command_valid;
  logic                     command_read;
  logic [5:0]               command_address;
  logic [DATA_BITS-1:0]     command_data;
  logic                     chip_write;
  logic                     chip_read;
  logic [5:0]               register_address;
  logic                     cfg_read_pending;

  logic [3:0]               control;
  logic [EVENT_BITS-1:0]    status;
  logic [EVENT_BITS-1:0]    status_events;
  logic [EVENT_BITS-1:0]    status_clear;
  logic [EVENT_BITS-1:0]    irq_enable;
  logic [2:0]               read_cycle_field;
  logic [9:0]               tracker;
  logic [COUNT_BITS-1:0]    index_count_field;
  logic [7:0]               notch;
  logic [DATA_BITS-1:0]     chip_rdata;

  // spi toggles into the core
  ecd_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  ecd_sync u_frame_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(frame_start),
    .sync_out(frame_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_level <= 1'b0;
      frame_level <= 1'b0;
    end else begin
      request_level <= request_sync;
      frame_level <= frame_sync;
    end
  end

  assign request_seen = request_sync ^ request_level;
  assign frame_seen = frame_sync ^ frame_level;

  // a request counts only if its frame started after the reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_seen) begin
      frame_open <= 1'b1;
    end else if (request_seen) begin
      frame_open <= 1'b0;
    end
  end

  assign accept = request_seen & frame_open;

  // command capture from the held spi words
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
    end else begin
      command_valid <= accept & ~request_address[6];
      cfg_write <= accept & ~request_read & request_address[6];
      cfg_read <= accept & request_read & request_address[6];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_read <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else if (accept) begin
      command_read <= request_read;
      command_address <= request_address[5:0];
      command_data <= request_data;
    end
  end

  assign cfg_addr = command_address;
  assign cfg_wdata = command_data;
  assign register_address = command_address;
  assign chip_write = command_valid & ~command_read;
  assign chip_read = command_valid & command_read;

  // writable registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control <= '0;
      irq_enable <= '0;
      read_cycle_field <= 3'd3;
      tracker <= 10'h2E6;
      index_count_field <= '0;
      notch <= 8'h84;
    end else if (chip_write) begin
      case (register_address)
        ADDRESS_CONTROL: control <= command_data[3:0];
        ADDRESS_IRQ_ENABLE: irq_enable <= command_data[EVENT_BITS-1:0];
        ADDRESS_ADC_TIMING: read_cycle_field <= command_data[2:0];
        ADDRESS_TRACKER: begin
          tracker <= command_data[9:0];
          index_count_field <= command_data[27:16];
        end
        ADDRESS_NOTCH: notch <= command_data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bg_clear <= 1'b0;
    end else begin
      bg_clear <= chip_write && register_address == ADDRESS_CONTROL && command_data[8];
    end
  end

  // sticky events, a new event wins over the clear
  assign status_events = {encoder_error, clear_drop, record_drop, bin_overrun, index_mismatch, empty_slot, fifo_overflow};
  assign status_clear = (chip_write && register_address == ADDRESS_STATUS) ? command_data[EVENT_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // read multiplexer
  always_comb begin
    chip_rdata = '0;
    case (register_address)
      ADDRESS_ID: chip_rdata = ID_VALUE;
      ADDRESS_CONTROL: chip_rdata = {23'd0, clear_busy, 4'd0, control};
      ADDRESS_STATUS: chip_rdata = {22'd0, clear_busy, ref_valid, 1'b0, status};
      ADDRESS_IRQ_ENABLE: chip_rdata = {25'd0, irq_enable};
      ADDRESS_ADC_TIMING: chip_rdata = {21'd0, arrival_cycle, 5'd0, read_cycle_field};
      ADDRESS_TRACKER: chip_rdata = {4'd0, index_count_field, 6'd0, tracker};
      ADDRESS_ANGLE: chip_rdata = angle;
      ADDRESS_POSITION: chip_rdata = {revolution, 4'd0, count};
      ADDRESS_NOTCH: chip_rdata = {24'd0, notch};
      default: chip_rdata = '0;
    endcase
  end

  // read word and acknowledge
  // a write moves the acknowledge too, so a later read never matches it early
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_read_pending <= 1'b0;
    end else begin
      cfg_read_pending <= cfg_read;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else if (chip_read) begin
      read_data <= chip_rdata;
    end else if (cfg_read_pending) begin
      read_data <= cfg_rdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ack <= 1'b0;
    end else if (chip_write || cfg_write || chip_read || cfg_read_pending) begin
      read_ack <= request_level;
    end
  end

  // configuration outputs
  assign dp_reset_bit = control[0];
  assign adc_reset_bit = control[1];
  assign out_enable = control[2];
  assign notch_enable = control[3];
  assign read_cycle = (read_cycle_field > 3'd5) ? 3'd5 : read_cycle_field;
  assign kp_shift = tracker[3:0];
  assign ki_shift = tracker[7:4];
  assign direction = tracker[8];
  assign index_enable = tracker[9];
  assign index_count = index_count_field;
  assign update_shift = notch[3:0];
  assign output_shift = notch[7:4];

endmodule

module ecd_spi_slave
  import ecd_pkg::*;
(
  input  logic                 spi_clk,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  input  logic                 test_mode,
  input  logic                 rst_n,
  input  logic [DATA_BITS-1:0] read_data,
  input  logic                 read_ack,
  output logic                 spi_miso,
  output logic                 request,
  output logic                 request_read,
  output logic [6:0]           request_address,
  output logic [DATA_BITS-1:0] request_data,
  output logic                 frame_start
);

  localparam logic [5:0] LAST_ADDRESS_BIT = 6'd7;
  localparam logic [5:0] FIRST_DATA_LAUNCH = 6'd15;
  localparam logic [5:0] LAST_WRITE_BIT = 6'd39;
  localparam logic [5:0] LAST_DATA_LAUNCH = 6'd46;
  localparam logic [5:0] FRAME_DONE = 6'd48;

  logic                 frame_active;
  logic                 frame_rst_n;
  logic [5:0]           bit_count;
  logic [DATA_BITS-1:0] shift_data;
  logic [DATA_BITS-1:0] shift_next;
  logic [DATA_BITS-1:0] load_word;
  logic                 miso_next;
  logic                 ack_sync;
  logic                 read_frame;
  logic                 command_read;
  logic                 write_done;

  // frame clear while cs_n is high, pad reset in test mode
  assign frame_active = ~spi_cs_n;

  ecd_reset_bypass u_frame_reset (
    .functional_rst_n(frame_active),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(frame_rst_n)
  );

  // bit counter, stops after the last read bit
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != FRAME_DONE) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // read acknowledge from the core
  ecd_sync u_ack_sync (
    .clk(spi_clk),
    .rst_n(frame_rst_n),
    .async_in(read_ack),
    .sync_out(ack_sync)
  );

  // the held word is only taken once the core has answered this request
  assign load_word = (ack_sync == request) ? read_data : '0;

  // request_read holds the current frame's command from bit 8 on
  assign read_frame = request_read;

  // shift register: mosi in, then write data held or read data out
  always_comb begin
    shift_next = shift_data;
    miso_next = 1'b0;
    if (bit_count <= LAST_ADDRESS_BIT) begin
      shift_next = {shift_data[DATA_BITS-2:0], spi_mosi};
    end else if (!read_frame) begin
      if (bit_count <= LAST_WRITE_BIT) begin
        shift_next = {shift_data[DATA_BITS-2:0], spi_mosi};
      end
    end else if (bit_count == FIRST_DATA_LAUNCH) begin
      shift_next = load_word;
      miso_next = load_word[DATA_BITS-1];
    end else if (bit_count > FIRST_DATA_LAUNCH && bit_count <= LAST_DATA_LAUNCH) begin
      shift_next = {shift_data[DATA_BITS-2:0], 1'b0};
      miso_next = shift_data[DATA_BITS-2];
    end
  end

  always_ff @(posedge spi_clk) begin
    shift_data <= shift_next;
  end

  assign request_data = shift_data;

  // miso launched on the rising edge
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

  // requests to the core
  assign command_read = shift_data[6];
  assign write_done = (bit_count == LAST_WRITE_BIT) && !read_frame;

  // the toggles keep their level across frames, so only the chip reset clears them
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      request <= 1'b0;
      request_read <= 1'b0;
      request_address <= '0;
    end else begin
      if (bit_count == 6'd0) begin
        frame_start <= ~frame_start;
      end
      if (bit_count == LAST_ADDRESS_BIT) begin
        request_read <= command_read;
        request_address <= {shift_data[5:0], spi_mosi};
      end
      if ((bit_count == LAST_ADDRESS_BIT && command_read) || write_done) begin
        request <= ~request;
      end
    end
  end

endmodule

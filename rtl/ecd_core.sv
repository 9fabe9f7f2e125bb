module ecd_core
  import ecd_pkg::*;
(
  input  logic [ADC_BITS-1:0] adc_d,
  input  logic                adc_frame,
  input  logic                adc_dclk,
  output logic [DAC_BITS-1:0] dac_d,
  output logic                smp_clk,
  output logic [3:0]          out_d,
  output logic                out_clk,
  input  logic                spi_sclk,
  input  logic                spi_cs_n,
  input  logic                spi_mosi,
  output logic                spi_miso,
  output logic                irq,
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enc_a,
  input  logic                enc_b,
  input  logic                enc_z,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // clocks and resets
  logic core_rst_n;
  logic dp_rst_n;
  logic adc_clk;
  logic adc_rst_n;
  logic adc_chip_rst_n;
  logic adc_core_rst_n;
  logic spi_clk;
  logic smp_div_clk;
  logic smp_rst_n;
  logic out_div_clk;
  logic out_rst_n;
  logic sample_slot;
  logic [2:0] slot_cycle;
  logic out_strobe;
  logic dp_release;
  logic checks_on;

  // sample path
  logic sample_valid;
  logic [ADC_BITS-1:0] sample_coil0;
  logic [ADC_BITS-1:0] sample_coil1;
  logic fifo_overflow;
  logic empty_slot;
  logic [2:0] arrival_cycle;
  logic exc_valid;
  logic [DAC_BITS-1:0] exc_data;
  logic iq_valid;
  logic [3:0] iq_stream;
  logic [IQ_BITS-1:0] iq_data;
  logic [1:0] unused_frontend_scan_out;

  // register bus
  logic request;
  logic request_read;
  logic [6:0] request_address;
  logic [DATA_BITS-1:0] request_data;
  logic frame_start;
  logic [DATA_BITS-1:0] read_data;
  logic read_ack;
  logic cfg_write;
  logic cfg_read;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [DATA_BITS-1:0] cfg_wdata;
  logic [DATA_BITS-1:0] cfg_rdata;

  // control fields
  logic dp_reset_bit;
  logic adc_reset_bit;
  logic out_enable;
  logic notch_enable;
  logic bg_clear;
  logic [2:0] read_cycle;
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic direction;
  logic index_enable;
  logic [COUNT_BITS-1:0] index_count;
  logic [3:0] update_shift;
  logic [3:0] output_shift;

  // angle tracker
  logic [ANGLE_BITS-1:0] angle;
  logic [COUNT_BITS-1:0] count;
  logic ref_valid;
  logic bin_event;
  logic [BIN_BITS-1:0] bin_index;
  logic realign;
  logic index_mismatch;
  logic encoder_error;

  // resampler
  logic result_valid;
  logic [BIN_BITS-1:0] result_bin;
  logic [15:0] result_revolution;
  logic [NUM_STREAMS-1:0][IQ_BITS-1:0] result_data;
  logic bin_overrun;
  logic [15:0] revolution;

  // notch and background memories
  logic clear_request;
  logic [NUM_BACKGROUND_RAMS-1:0] bg_enable;
  logic [NUM_BACKGROUND_RAMS-1:0] bg_write;
  logic [NUM_BACKGROUND_RAMS-1:0][RAM_ADDR_BITS-1:0] bg_address;
  logic [NUM_BACKGROUND_RAMS-1:0][RAM_DATA_BITS-1:0] bg_write_data;
  logic [NUM_BACKGROUND_RAMS-1:0][RAM_DATA_BITS-1:0] bg_read_data;
  logic grid_write;
  logic [BIN_BITS-1:0] grid_address;
  logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_write_data;
  logic bin_done;
  logic [BIN_BITS-1:0] bin_done_index;
  logic [15:0] bin_done_revolution;
  logic [3:0] bin_done_flags;
  logic clear_busy;
  logic clear_drop;

  // framer and output grid memories
  logic [NUM_TONES-1:0] grid_enable;
  logic [NUM_TONES-1:0] grid_write_enable;
  logic [RAM_ADDR_BITS-1:0] grid_ram_address;
  logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_ram_write_data;
  logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid_read_data;
  logic [3:0] out_nibble;
  logic record_drop;

  ecd_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .adc_dclk(adc_dclk),
    .spi_sclk(spi_sclk),
    .test_mode(test_mode),
    .dp_reset_bit(dp_reset_bit),
    .adc_reset_bit(adc_reset_bit),
    .core_rst_n(core_rst_n),
    .dp_rst_n(dp_rst_n),
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_chip_rst_n(adc_chip_rst_n),
    .adc_core_rst_n(adc_core_rst_n),
    .spi_clk(spi_clk),
    .smp_div_clk(smp_div_clk),
    .smp_rst_n(smp_rst_n),
    .out_div_clk(out_div_clk),
    .out_rst_n(out_rst_n),
    .sample_slot(sample_slot),
    .slot_cycle(slot_cycle),
    .out_strobe(out_strobe),
    .dp_release(dp_release)
  );

  // forwarded clocks
  assign smp_clk = smp_div_clk;
  assign out_clk = out_div_clk;

  // scan chains are stitched in the layout
  // scan outputs stay low outside test mode; the layout joins each chain's last flip-flop to its gate
  for (genvar i = 0; i < 2; i++) begin : gen_scan_gate
    ecd_scan_gate u_gate (
      .chain_end(1'b0),
      .test_mode(test_mode),
      .scan_out(scan_out[i])
    );
  end

  ecd_adc_capture u_adc_capture (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_chip_rst_n(adc_chip_rst_n),
    .adc_d(adc_d),
    .adc_frame(adc_frame),
    .clk(clk),
    .adc_core_rst_n(adc_core_rst_n),
    .core_rst_n(core_rst_n),
    .dp_rst_n(dp_rst_n),
    .slot_cycle(slot_cycle),
    .read_cycle(read_cycle),
    .sample_valid(sample_valid),
    .sample_coil0(sample_coil0),
    .sample_coil1(sample_coil1),
    .fifo_overflow(fifo_overflow),
    .empty_slot(empty_slot),
    .arrival_cycle(arrival_cycle)
  );

  ecd_frontend u_frontend (
    .clk(clk),
    .rst_n(dp_rst_n),
    .cfg_rst_n(core_rst_n),
    .sample_slot(sample_slot),
    .sample_valid(sample_valid),
    .sample_coil0(sample_coil0),
    .sample_coil1(sample_coil1),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .exc_valid(exc_valid),
    .exc_data(exc_data),
    .iq_valid(iq_valid),
    .iq_stream(iq_stream),
    .iq_data(iq_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(unused_frontend_scan_out)
  );

  // checks outside reset and test mode
  assign checks_on = rst_n & ~test_mode;

  // the excitation word and the output nibble change two core cycles ahead of the divided clock edge
  // that takes them, never on that edge
  assert property (@(posedge clk) disable iff (!checks_on) exc_valid |-> slot_cycle < 3'd4);
  assert property (@(posedge clk) disable iff (!checks_on) $changed(out_nibble) |-> $past(out_strobe) || out_nibble == 4'd0);

  ecd_dac_output u_dac_output (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .exc_valid(exc_valid),
    .exc_data(exc_data),
    .smp_div_clk(smp_div_clk),
    .smp_rst_n(smp_rst_n),
    .dac_d(dac_d)
  );

  ecd_angle_tracker u_tracker (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .enc_a(enc_a),
    .enc_b(enc_b),
    .enc_z(enc_z),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .direction(direction),
    .index_enable(index_enable),
    .index_count(index_count),
    .angle(angle),
    .count(count),
    .ref_valid(ref_valid),
    .bin_event(bin_event),
    .bin_index(bin_index),
    .realign(realign),
    .index_mismatch(index_mismatch),
    .encoder_error(encoder_error)
  );

  ecd_resampler u_resampler (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .sample_slot(sample_slot),
    .iq_valid(iq_valid),
    .iq_stream(iq_stream),
    .iq_data(iq_data),
    .bin_event(bin_event),
    .bin_index(bin_index),
    .result_valid(result_valid),
    .result_bin(result_bin),
    .result_revolution(result_revolution),
    .result_data(result_data),
    .bin_overrun(bin_overrun),
    .revolution(revolution)
  );

  // background clear requests
  assign clear_request = bg_clear | dp_release | realign;

  ecd_notch u_notch (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .result_valid(result_valid),
    .result_bin(result_bin),
    .result_revolution(result_revolution),
    .result_data(result_data),
    .update_shift(update_shift),
    .output_shift(output_shift),
    .notch_enable(notch_enable),
    .ref_valid(ref_valid),
    .clear_request(clear_request),
    .bg_enable(bg_enable),
    .bg_write(bg_write),
    .bg_address(bg_address),
    .bg_write_data(bg_write_data),
    .bg_read_data(bg_read_data),
    .grid_write(grid_write),
    .grid_address(grid_address),
    .grid_write_data(grid_write_data),
    .bin_done(bin_done),
    .bin_done_index(bin_done_index),
    .bin_done_revolution(bin_done_revolution),
    .bin_done_flags(bin_done_flags),
    .clear_busy(clear_busy),
    .clear_drop(clear_drop)
  );

  // background memories, one per tone and coil
  for (genvar i = 0; i < NUM_BACKGROUND_RAMS; i++) begin : gen_background
    ecd_sram_512x64 u_ram (
      .clk(clk),
      .rst_n(dp_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .enable(bg_enable[i]),
      .write(bg_write[i]),
      .address(bg_address[i]),
      .write_data(bg_write_data[i]),
      .read_data(bg_read_data[i])
    );
  end

  ecd_framer u_framer (
    .clk(clk),
    .dp_rst_n(dp_rst_n),
    .out_enable(out_enable),
    .out_strobe(out_strobe),
    .bin_done(bin_done),
    .bin_done_index(bin_done_index),
    .bin_done_revolution(bin_done_revolution),
    .bin_done_flags(bin_done_flags),
    .grid_write(grid_write),
    .grid_address(grid_address),
    .grid_write_data(grid_write_data),
    .grid_read_data(grid_read_data),
    .grid_enable(grid_enable),
    .grid_write_enable(grid_write_enable),
    .grid_ram_address(grid_ram_address),
    .grid_ram_write_data(grid_ram_write_data),
    .out_nibble(out_nibble),
    .record_drop(record_drop)
  );

  // output grid memories, one per tone
  for (genvar t = 0; t < NUM_TONES; t++) begin : gen_output
    ecd_sram_512x64 u_ram (
      .clk(clk),
      .rst_n(dp_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .enable(grid_enable[t]),
      .write(grid_write_enable[t]),
      .address(grid_ram_address),
      .write_data(grid_ram_write_data[t]),
      .read_data(grid_read_data[t])
    );
  end

  ecd_output_register u_output_register (
    .out_div_clk(out_div_clk),
    .out_rst_n(out_rst_n),
    .out_nibble(out_nibble),
    .out_d(out_d)
  );

  ecd_spi_slave u_spi (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .read_data(read_data),
    .read_ack(read_ack),
    .spi_miso(spi_miso),
    .request(request),
    .request_read(request_read),
    .request_address(request_address),
    .request_data(request_data),
    .frame_start(frame_start)
  );

  ecd_register_file u_registers (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .request(request),
    .request_read(request_read),
    .request_address(request_address),
    .request_data(request_data),
    .frame_start(frame_start),
    .read_data(read_data),
    .read_ack(read_ack),
    .fifo_overflow(fifo_overflow),
    .empty_slot(empty_slot),
    .index_mismatch(index_mismatch),
    .bin_overrun(bin_overrun),
    .record_drop(record_drop),
    .clear_drop(clear_drop),
    .encoder_error(encoder_error),
    .ref_valid(ref_valid),
    .clear_busy(clear_busy),
    .arrival_cycle(arrival_cycle),
    .angle(angle),
    .count(count),
    .revolution(revolution),
    .dp_reset_bit(dp_reset_bit),
    .adc_reset_bit(adc_reset_bit),
    .out_enable(out_enable),
    .notch_enable(notch_enable),
    .bg_clear(bg_clear),
    .read_cycle(read_cycle),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .direction(direction),
    .index_enable(index_enable),
    .index_count(index_count),
    .update_shift(update_shift),
    .output_shift(output_shift),
    .irq(irq),
    .cfg_write(cfg_write),
    .cfg_read(cfg_read),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

endmodule

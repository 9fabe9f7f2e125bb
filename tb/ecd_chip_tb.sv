`timescale 1ns / 1ps

module ecd_chip_tb;

  import ecd_model_pkg::*;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] REG_ADC_TIMING = 7'h04;
  localparam logic [6:0] REG_TRACKER = 7'h05;
  localparam logic [6:0] REG_ANGLE = 7'h06;
  localparam logic [6:0] REG_POSITION = 7'h07;
  localparam logic [6:0] REG_NOTCH = 7'h08;
  localparam logic [6:0] REG_FTW = 7'h40;
  localparam logic [6:0] REG_AMPLITUDE = 7'h44;
  localparam logic [6:0] REG_REFERENCE = 7'h48;
  localparam logic [6:0] REG_FRONTEND_ID = 7'h4C;

  localparam logic [31:0] DP_RESET = 32'h001;
  localparam logic [31:0] ADC_RESET = 32'h002;
  localparam logic [31:0] OUT_ENABLE = 32'h004;
  localparam logic [31:0] NOTCH_ENABLE = 32'h008;
  localparam logic [31:0] BG_CLEAR = 32'h100;

  localparam logic [31:0] FIFO_OVERFLOW = 32'h001;
  localparam logic [31:0] EMPTY_SLOT = 32'h002;
  localparam logic [31:0] INDEX_MISMATCH = 32'h004;
  localparam logic [31:0] BIN_OVERRUN = 32'h008;
  localparam logic [31:0] RECORD_DROP = 32'h010;
  localparam logic [31:0] CLEAR_DROP = 32'h020;
  localparam logic [31:0] ENCODER_ERROR = 32'h040;
  localparam logic [31:0] STICKY_BITS = 32'h07F;
  localparam logic [31:0] REF_VALID = 32'h100;
  localparam logic [31:0] CLEAR_BUSY = 32'h200;

  localparam real SPI_HALF_NS = 40.0;
  localparam int SETTLE_CYCLES = 4000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // pins
  typedef struct packed {
    logic rst_n;
    logic [13:0] adc_d;
    logic adc_frame;
    logic adc_dclk;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    logic enc_a;
    logic enc_b;
    logic enc_z;
    logic test_mode;
    logic scan_en;
    logic [1:0] scan_in;
  } input_pins_t;

  localparam input_pins_t INPUTS_IDLE = '{rst_n: 1'b0, adc_d: '0, adc_frame: 1'b0, adc_dclk: 1'b0, spi_sclk: 1'b0,
                                          spi_cs_n: 1'b1, spi_mosi: 1'b0, enc_a: 1'b0, enc_b: 1'b0, enc_z: 1'b0,
                                          test_mode: 1'b0, scan_en: 1'b0, scan_in: 2'b00};

  logic clk = 1'b0;
  input_pins_t pins = INPUTS_IDLE;
  wire [13:0] dac_d;
  wire smp_clk;
  wire [3:0] out_d;
  wire out_clk;
  wire spi_miso;
  wire irq;
  wire [1:0] scan_out;

  ecd_chip dut (
    .adc_d(pins.adc_d),
    .adc_frame(pins.adc_frame),
    .adc_dclk(pins.adc_dclk),
    .dac_d(dac_d),
    .smp_clk(smp_clk),
    .out_d(out_d),
    .out_clk(out_clk),
    .spi_sclk(pins.spi_sclk),
    .spi_cs_n(pins.spi_cs_n),
    .spi_mosi(pins.spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .clk(clk),
    .rst_n(pins.rst_n),
    .enc_a(pins.enc_a),
    .enc_b(pins.enc_b),
    .enc_z(pins.enc_z),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(scan_out)
  );

  // input drive
  // Only module-level processes write the pins, because Verilator 5.046 was seen to leave the design's continuous
  // assignments stale after writes from class methods and forked tasks. Other code sets drive and triggers
  // drive_inputs. The copy comes before the wait, so a trigger at time zero is not lost.
  input_pins_t drive = INPUTS_IDLE;
  event drive_inputs;

  always begin
    pins = drive;
    @(drive_inputs);
  end

  real period_ns = 8.5106;
  string test_name = "workload";
  bit verbose = 1'b0;
  longint cycle = 0;
  int errors = 0;

  // core clock, started once the period is read
  bit clock_on = 1'b0;

  always begin
    wait (clock_on);
    #(period_ns / 2.0) clk = ~clk;
  end

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // configuration as the bench wrote it

  logic [31:0] cfg_ftw[NUM_TONES];
  logic [15:0] cfg_amplitude[NUM_TONES];
  logic [15:0] cfg_ref_cos[NUM_TONES];
  logic [15:0] cfg_ref_sin[NUM_TONES];
  int cfg_update_shift = 4;
  int cfg_output_shift = 8;
  logic [31:0] control_shadow = '0;
  logic [31:0] tracker_shadow = 32'h0000_02E6;

  function automatic void reset_shadows();
    for (int t = 0; t < NUM_TONES; t++) begin
      cfg_ftw[t] = '0;
      cfg_amplitude[t] = '0;
      cfg_ref_cos[t] = 16'h7FFF;
      cfg_ref_sin[t] = '0;
    end
    cfg_update_shift = 4;
    cfg_output_shift = 8;
    control_shadow = '0;
    tracker_shadow = 32'h0000_02E6;
  endfunction

  // model tables: DAC words of one 64-slot period and stream values per loop latency

  int dac_table[DECIMATION];
  int candidate_values[DECIMATION][NUM_STREAMS];
  bit candidate_alive[DECIMATION];
  int loop_latency = -1;

  function automatic void compute_model();
    model::echo_table(cfg_ftw, cfg_amplitude, cfg_ref_cos, cfg_ref_sin, dac_table, candidate_values);
  endfunction

  // background grid as the bench expects it; a clear only starts a new generation

  int background[512][NUM_STREAMS];
  int background_generation[512];
  bit background_unknown[512];
  int generation = 1;

  function automatic void clear_background();
    generation++;
  endfunction

  function automatic bit background_known(int bin);
    return background_generation[bin] != generation || !background_unknown[bin];
  endfunction

  function automatic int background_value(int bin, int stream);
    return (background_generation[bin] == generation) ? background[bin][stream] : 0;
  endfunction

  function automatic void forget_background(int bin);
    background_generation[bin] = generation;
    background_unknown[bin] = 1'b1;
  endfunction

  // SPI master, mode 0

  realtime spi_sample_time = 0;
  int spi_count_first = 0;
  int spi_count_last = 0;

  // one driver process does every transfer, so that callers stay small
  logic [63:0] spi_out_bits;
  logic [63:0] spi_in_bits;
  int spi_bit_count = 0;
  event spi_start;
  event spi_done;

  always begin
    @(spi_start);
    spi_in_bits = '0;
    drive.spi_cs_n = 1'b0;
    -> drive_inputs;
    for (int n = 0; n < spi_bit_count; n++) begin
      drive.spi_mosi = spi_out_bits[63-n];
      -> drive_inputs;
      #(SPI_HALF_NS);
      spi_in_bits[63-n] = spi_miso;
      if (n == 8) spi_count_first = chip_count();
      if (n == 12) spi_sample_time = $realtime;
      if (n == 15) spi_count_last = chip_count();
      drive.spi_sclk = 1'b1;
      -> drive_inputs;
      #(SPI_HALF_NS);
      drive.spi_sclk = 1'b0;
      -> drive_inputs;
    end
    #(SPI_HALF_NS);
    drive.spi_cs_n = 1'b1;
    drive.spi_mosi = 1'b0;
    -> drive_inputs;
    #(SPI_HALF_NS);
    -> spi_done;
  end

  task automatic spi_transfer(logic [63:0] out_bits, int bit_count, output logic [63:0] in_bits);
    spi_out_bits = out_bits;
    spi_bit_count = bit_count;
    -> spi_start;
    @(spi_done);
    in_bits = spi_in_bits;
  endtask

  // clock shape and slot rate

  bit clock_checks_on = 1'b0;
  bit slot_checks_on = 1'b0;
  int smp_run = 0;
  int out_run = 0;
  logic smp_last = 1'b0;
  logic out_last = 1'b0;
  longint smp_rises = 0;

  always @(posedge clk) begin
    if (clock_checks_on) begin
      if ($isunknown(smp_clk) || $isunknown(out_clk)) fail("forwarded clock unknown");
      if (smp_clk != smp_last) begin
        if (smp_run != 3) fail($sformatf("smp_clk %s for %0d core cycles, expected 3", smp_last ? "high" : "low", smp_run));
        smp_run = 1;
      end else begin
        smp_run++;
      end
      if (out_clk != out_last) begin
        if (out_run != 2) fail($sformatf("out_clk %s for %0d core cycles, expected 2", out_last ? "high" : "low", out_run));
        out_run = 1;
      end else begin
        out_run++;
      end
      if (smp_run > 3) fail("smp_clk stopped");
      if (out_run > 2) fail("out_clk stopped");
    end else begin
      smp_run = 3;
      out_run = 2;
    end
    smp_last = smp_clk;
    out_last = out_clk;
  end

  // one sample pair every 6 core cycles: the slot may never stretch
  property slot_period;
    @(posedge clk) disable iff (!slot_checks_on) $rose(smp_clk) |-> $past($rose(smp_clk), 6);
  endproperty

  slot_rate: assert property (slot_period)
    else fail("smp_clk period is not 6 core cycles, so the ADC pair rate is not one per 6 cycles");

  always @(posedge smp_clk) smp_rises++;

  // quiet outputs

  bit pin_checks_on = 1'b0;

  always @(posedge clk) begin
    if (pin_checks_on) begin
      if (scan_out !== 2'b00) fail($sformatf("scan_out is %b in functional use", scan_out));
      if ($isunknown(irq)) fail("irq unknown");
      if (pins.spi_cs_n && spi_miso !== 1'b0) fail("spi_miso not low while spi_cs_n is high");
    end
  end

  // DAC monitor

  localparam int DAC_IDLE = 0;
  localparam int DAC_ZERO = 1;
  localparam int DAC_START = 2;
  localparam int DAC_TRACK = 3;

  int dac_state = DAC_IDLE;
  longint dac_slot = 0;
  int dac_wait = 0;
  longint dac_words_checked = 0;
  int dac_seen_last = 0;
  int dac_seen_prev = 0;
  bit dac_timing_on = 1'b0;
  realtime smp_rise_time = 0;
  realtime smp_fall_time = 0;
  realtime dac_change_time = 0;

  always @(dac_d) dac_change_time = $realtime;

  always @(posedge smp_clk) begin
    if (dac_timing_on && dac_change_time > smp_fall_time && dac_change_time < $realtime) begin
      fail("dac_d changed while smp_clk was low");
    end
    smp_rise_time = $realtime;
  end

  always @(negedge smp_clk) begin
    int word;
    word = int'(signed'(dac_d));
    if (dac_timing_on && dac_change_time > smp_rise_time) fail("dac_d changed while smp_clk was high");
    smp_fall_time = $realtime;
    dac_seen_prev = dac_seen_last;
    dac_seen_last = word;
    if (dac_state != DAC_IDLE && $isunknown(dac_d)) fail("dac_d unknown");
    case (dac_state)
      DAC_ZERO: begin
        if (word != 0) fail($sformatf("dac_d is %0d in datapath reset", word));
      end
      DAC_START: begin
        // the reset value and leading zero words of the sequence look alike, so lock on the first nonzero word
        int first = 0;
        while (first < DECIMATION - 1 && dac_table[first] == 0) first++;
        if (word == 0) begin
          dac_wait++;
          if (dac_wait > 100 && dac_table[first] != 0) begin
            fail("excitation did not start after the datapath reset");
            dac_state = DAC_IDLE;
          end
        end else begin
          if (word != dac_table[first]) begin
            fail($sformatf("first nonzero excitation word %0d, expected dac(%0d) = %0d", word, first, dac_table[first]));
          end
          dac_slot = first + 1;
          dac_words_checked++;
          dac_state = DAC_TRACK;
        end
      end
      DAC_TRACK: begin
        if (word != dac_table[dac_slot % DECIMATION]) begin
          fail($sformatf("dac_d slot %0d is %0d, expected %0d", dac_slot, word, dac_table[dac_slot % DECIMATION]));
        end
        dac_slot++;
        dac_words_checked++;
      end
      default: ;
    endcase
  end

  // ADC source: echoes the excitation, coil 1 one slot older

  bit adc_enable = 1'b1;
  int adc_phase = 0;
  int adc_fast_slots = 0;
  int adc_skip_slots = 0;
  longint pairs_sent = 0;

  task automatic send_pair(int coil0, int coil1);
    #((0.5 + adc_phase) * period_ns);
    drive.adc_d = coil0[13:0];
    drive.adc_frame = 1'b1;
    -> drive_inputs;
    #(0.75 * period_ns);
    drive.adc_dclk = 1'b1;
    -> drive_inputs;
    #(1.5 * period_ns);
    drive.adc_dclk = 1'b0;
    drive.adc_d = coil1[13:0];
    drive.adc_frame = 1'b0;
    -> drive_inputs;
    #(1.5 * period_ns);
    drive.adc_dclk = 1'b1;
    -> drive_inputs;
    #(1.5 * period_ns);
    drive.adc_dclk = 1'b0;
    -> drive_inputs;
    pairs_sent++;
  endtask

  task automatic send_two_pairs(int coil0, int coil1);
    #(0.3 * period_ns);
    repeat (2) begin
      drive.adc_d = coil0[13:0];
      drive.adc_frame = 1'b1;
      -> drive_inputs;
      #(0.4 * period_ns);
      drive.adc_dclk = 1'b1;
      -> drive_inputs;
      #(0.7 * period_ns);
      drive.adc_dclk = 1'b0;
      drive.adc_d = coil1[13:0];
      drive.adc_frame = 1'b0;
      -> drive_inputs;
      #(0.7 * period_ns);
      drive.adc_dclk = 1'b1;
      -> drive_inputs;
      #(0.7 * period_ns);
      drive.adc_dclk = 1'b0;
      -> drive_inputs;
    end
  endtask

  always @(posedge smp_clk) begin
    if (adc_enable) begin
      if (adc_skip_slots > 0) begin
        adc_skip_slots--;
      end else if (adc_fast_slots > 0) begin
        adc_fast_slots--;
        fork
          send_two_pairs(dac_seen_last, dac_seen_prev);
        join_none
      end else begin
        fork
          send_pair(dac_seen_last, dac_seen_prev);
        join_none
      end
    end
  end

  // expected bin order

  int model_last_bin = 0;
  int model_revolution = 0;
  bit model_direction = 1'b0;
  bit bin_gaps_allowed = 1'b0;

  // encoder and the bench's view of the tracker

  int enc_position = 0;
  int index_position = 1202;
  bit index_window = 1'b1;
  bit z_spike = 1'b0;
  int count_offset = 0;
  logic zab_last = 1'b0;
  bit index_seen = 1'b0;
  int mismatch_run = 0;
  int mismatch_d = 0;
  bit expect_ref_valid = 1'b0;
  int realign_count = 0;

  function automatic int chip_count();
    return model::modulo(enc_position + count_offset, 4096);
  endfunction

  function automatic int chip_bin();
    return chip_count() >> 3;
  endfunction

  function automatic void realign_model();
    int index_count = int'(tracker_shadow[27:16]);
    count_offset = index_count - enc_position;
    model_last_bin = index_count >> 3;
    expect_ref_valid = 1'b1;
    index_seen = 1'b1;
    mismatch_run = 0;
    realign_count++;
    clear_background();
  endfunction

  function automatic void index_model();
    int index_count = int'(tracker_shadow[27:16]);
    int d = model::modulo(chip_count() - index_count, 4096);
    if (d >= 2048) d -= 4096;
    if (!index_seen) begin
      realign_model();
    end else if (d >= -4 && d <= 4) begin
      count_offset = index_count - enc_position;
    end else begin
      if (mismatch_run > 0 && d == mismatch_d) mismatch_run++;
      else mismatch_run = 1;
      mismatch_d = d;
      if (mismatch_run >= 3) realign_model();
    end
  endfunction

  function automatic void drive_encoder();
    logic zab;
    case (model::modulo(enc_position, 4))
      0: {drive.enc_a, drive.enc_b} = 2'b00;
      1: {drive.enc_a, drive.enc_b} = 2'b10;
      2: {drive.enc_a, drive.enc_b} = 2'b11;
      default: {drive.enc_a, drive.enc_b} = 2'b01;
    endcase
    drive.enc_z = z_spike | (index_window && model::modulo(enc_position, 4096) == model::modulo(index_position, 4096));
    -> drive_inputs;
    zab = drive.enc_z & drive.enc_a & drive.enc_b;
    if (zab && !zab_last && tracker_shadow[9]) index_model();
    zab_last = zab;
  endfunction

  longint last_step_cycle = 0;

  function automatic void step_position(int direction);
    last_step_cycle = cycle;
    enc_position += direction;
    drive_encoder();
  endfunction

  real spin_cycles_per_count = 0.0;
  int spin_direction = 1;
  real spin_due = -1.0;

  always @(posedge clk) begin
    if (spin_cycles_per_count > 0.0) begin
      if (spin_due < 0.0) spin_due = real'(cycle) + spin_cycles_per_count;
      if (real'(cycle) >= spin_due) begin
        spin_due += spin_cycles_per_count;
        #(0.37 * period_ns);
        step_position(spin_direction);
      end
    end else begin
      spin_due = -1.0;
    end
  end

  function automatic real cycles_per_count_at(real rpm);
    return 60.0e9 / (rpm * 4096.0) / period_ns;
  endfunction

  // record monitor

  longint payload_valid_from = NEVER;
  bit record_monitor_on = 1'b0;
  bit out_quiet = 1'b0;
  bit out_timing_on = 1'b0;
  bit in_record = 1'b0;
  int record_fill = 0;
  record_t record_buffer;
  longint record_start = 0;
  int records_received = 0;
  int records_payload_checked = 0;
  int records_unchecked = 0;
  int records_on_background = 0;
  int bins_skipped = 0;
  realtime out_rise_time = 0;
  realtime out_fall_time = 0;
  realtime out_change_time = 0;

  always @(out_d) out_change_time = $realtime;

  always @(posedge out_clk) begin
    if (out_timing_on && out_change_time > out_fall_time && out_change_time < $realtime) begin
      fail("out_d changed while out_clk was low");
    end
    out_rise_time = $realtime;
  end

  always @(negedge out_clk) begin
    if (out_timing_on && out_change_time > out_rise_time) fail("out_d changed while out_clk was high");
    out_fall_time = $realtime;
    if (record_monitor_on) begin
      if ($isunknown(out_d)) begin
        fail("out_d unknown");
      end else if (out_quiet) begin
        if (out_d != 4'h0) fail($sformatf("out_d is %h while the datapath is in reset", out_d));
      end else begin
        if (!in_record && out_d != 4'h0) begin
          in_record = 1'b1;
          record_fill = 0;
          record_start = cycle;
        end
        if (in_record) begin
          record_buffer[record_fill] = out_d;
          record_fill++;
          if (record_fill == RECORD_NIBBLES) begin
            in_record = 1'b0;
            check_record(record_buffer, record_start);
          end
        end
      end
    end
  end

  function automatic grid_words_t expected_words(int latency, int bin, output int updated[NUM_STREAMS]);
    grid_words_t words;
    int outputs[NUM_STREAMS];
    for (int k = 0; k < NUM_STREAMS; k++) begin
      int residual = model::notch_residual(candidate_values[latency][k], background_value(bin, k));
      outputs[k] = model::notch_output(residual, cfg_output_shift);
      updated[k] = model::notch_update(background_value(bin, k), residual, cfg_update_shift);
    end
    for (int t = 0; t < NUM_TONES; t++) begin
      words[t] = model::grid_word(outputs[model::stream_index(t, 0, 0)], outputs[model::stream_index(t, 0, 1)],
                           outputs[model::stream_index(t, 1, 0)], outputs[model::stream_index(t, 1, 1)]);
    end
    return words;
  endfunction

  function automatic bit words_equal(grid_words_t a, grid_words_t b);
    for (int t = 0; t < NUM_TONES; t++) begin
      if (a[t] !== b[t]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string words_text(grid_words_t words);
    string text = "";
    for (int t = 0; t < NUM_TONES; t++) text = {text, $sformatf(" %h", words[t])};
    return text;
  endfunction

  function automatic void check_bin_order(int bin, int revolution);
    int step = model_direction ? -1 : 1;
    int distance = model::modulo((bin - model_last_bin) * step, 512);
    int physical = model::modulo((chip_bin() - model_last_bin) * step, 512);
    if (distance == 0) begin
      fail($sformatf("second record for bin %0d", bin));
    end else if (distance > physical + 1) begin
      fail($sformatf("record for bin %0d, last bin %0d, encoder at bin %0d", bin, model_last_bin, chip_bin()));
    end else if (distance != 1 && !bin_gaps_allowed) begin
      fail($sformatf("record for bin %0d after bin %0d", bin, model_last_bin));
    end
    if (distance <= physical + 1) begin
      for (int k = 1; k <= distance; k++) begin
        if (model::modulo(model_last_bin + k * step, 512) == 0) model_revolution++;
      end
      bins_skipped += distance - 1;
    end
    model_last_bin = bin;
    if (revolution != (model_revolution & 16'hFFFF)) begin
      fail($sformatf("record for bin %0d has revolution %0d, expected %0d", bin, revolution, model_revolution));
      model_revolution = revolution;
    end
  endfunction

  function automatic void check_payload(int bin, grid_words_t received, longint start);
    grid_words_t expected;
    int updated[NUM_STREAMS];
    int alive = 0;
    int found = -1;
    bit notch_on = control_shadow[3];
    if (start < payload_valid_from || !background_known(bin)) begin
      records_unchecked++;
      if (notch_on) forget_background(bin);
      return;
    end
    records_payload_checked++;
    if (loop_latency < 0) begin
      for (int latency = 0; latency < DECIMATION; latency++) begin
        if (candidate_alive[latency]) begin
          expected = expected_words(latency, bin, updated);
          if (words_equal(expected, received)) begin
            alive++;
            found = latency;
          end else begin
            candidate_alive[latency] = 1'b0;
          end
        end
      end
      if (alive == 0) begin
        fail($sformatf("payload of bin %0d matches no loop latency:%s", bin, words_text(received)));
        expected = expected_words(4, bin, updated);
        $display("        for example latency 4:%s", words_text(expected));
        return;
      end
      if (alive > 1) begin
        if (notch_on) forget_background(bin);
        return;
      end
      loop_latency = found;
      note($sformatf("echo loop latency resolved to %0d slots", loop_latency));
      if (loop_latency < 2 || loop_latency > 12) begin
        fail($sformatf("loop latency %0d slots is outside the 2 to 12 that the pipeline allows", loop_latency));
      end
    end
    expected = expected_words(loop_latency, bin, updated);
    for (int k = 0; k < NUM_STREAMS; k++) begin
      if (background_value(bin, k) != 0) begin
        records_on_background++;
        break;
      end
    end
    if (!words_equal(expected, received)) begin
      fail($sformatf("payload of bin %0d (revolution %0d)\n        received%s\n        expected%s", bin,
                     model_revolution, words_text(received), words_text(expected)));
    end
    if (notch_on) begin
      for (int k = 0; k < NUM_STREAMS; k++) background[bin][k] = updated[k];
      background_generation[bin] = generation;
      background_unknown[bin] = 1'b0;
    end
  endfunction

  function automatic void check_record(record_t nibbles, longint start);
    logic [15:0] sync;
    logic [11:0] bin_field;
    logic [15:0] revolution;
    logic [3:0] flags;
    logic [15:0] crc;
    grid_words_t words;
    records_received++;
    sync = {nibbles[0], nibbles[1], nibbles[2], nibbles[3]};
    bin_field = {nibbles[4], nibbles[5], nibbles[6]};
    revolution = {nibbles[7], nibbles[8], nibbles[9], nibbles[10]};
    flags = nibbles[11];
    for (int t = 0; t < NUM_TONES; t++) begin
      words[t] = '0;
      for (int k = 0; k < 16; k++) words[t] = {words[t][59:0], nibbles[12 + 16 * t + k]};
    end
    crc = {nibbles[RECORD_NIBBLES-4], nibbles[RECORD_NIBBLES-3], nibbles[RECORD_NIBBLES-2], nibbles[RECORD_NIBBLES-1]};
    if (sync != RECORD_SYNC) begin
      fail($sformatf("record sync %h", sync));
      return;
    end
    if (crc != model::record_crc(nibbles)) begin
      fail($sformatf("record CRC %h, computed %h", crc, model::record_crc(nibbles)));
      return;
    end
    if (bin_field[11:9] != 3'b000) fail($sformatf("record bin field %h", bin_field));
    if (!control_shadow[2]) fail("record sent while OUT_ENABLE is 0");
    if (flags != {2'b00, control_shadow[3], expect_ref_valid}) begin
      fail($sformatf("record flags %b, expected %b", flags, {2'b00, control_shadow[3], expect_ref_valid}));
    end
    if (verbose) begin
      note($sformatf("record bin %0d revolution %0d flags %b started at cycle %0d:%s", bin_field, revolution, flags, start,
                     words_text(words)));
    end
    check_bin_order(int'(bin_field[8:0]), int'(revolution));
    check_payload(int'(bin_field[8:0]), words, start);
  endfunction

  // register traffic

  function automatic logic [31:0] reset_value(int address);
    if (address == REG_ID) return 32'hECD0_0100 | 32'(NUM_TONES);
    if (address == REG_ADC_TIMING) return 32'h0000_0003;
    if (address == REG_TRACKER) return 32'h0000_02E6;
    if (address == REG_NOTCH) return 32'h0000_0084;
    if (address >= REG_REFERENCE && address < REG_REFERENCE + NUM_TONES) return 32'h0000_7FFF;
    if (address == REG_FRONTEND_ID) return 32'(NUM_TONES);
    return 32'h0;
  endfunction

  function automatic logic [31:0] write_mask(int address);
    if (address == REG_CONTROL) return 32'h0000_000F;
    if (address == REG_IRQ_ENABLE) return 32'h0000_007F;
    if (address == REG_ADC_TIMING) return 32'h0000_0007;
    if (address == REG_TRACKER) return 32'h0FFF_03FF;
    if (address == REG_NOTCH) return 32'h0000_00FF;
    if (address >= REG_FTW && address < REG_FTW + NUM_TONES) return 32'hFFFF_FFFF;
    if (address >= REG_AMPLITUDE && address < REG_AMPLITUDE + NUM_TONES) return 32'h0000_FFFF;
    if (address >= REG_REFERENCE && address < REG_REFERENCE + NUM_TONES) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  bit irq_must_stay_high = 1'b0;
  bit encoder_toggle = 1'b0;

  always @(posedge clk) begin
    if (irq_must_stay_high && irq !== 1'b1) fail("irq fell while ENCODER_ERROR events kept coming");
  end

  always @(posedge clk) begin
    if (encoder_toggle) begin
      #(0.37 * period_ns);
      {drive.enc_a, drive.enc_b} = ~{drive.enc_a, drive.enc_b};
      -> drive_inputs;
    end
  end

  // test sequences; class methods are compiled once instead of at every call
  class sequences;

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task spi_write(logic [6:0] address, logic [31:0] data);
      logic [63:0] in_bits;
      spi_transfer({1'b0, address, data, 24'h0}, 40, in_bits);
      if (in_bits !== '0) fail($sformatf("spi_miso not low during a write frame to 0x%02h: %h", address, in_bits));
    endtask

    task spi_read(logic [6:0] address, output logic [31:0] data);
      logic [63:0] in_bits;
      spi_transfer({1'b1, address, 56'h0}, 49, in_bits);
      data = in_bits[47:16];
      if (in_bits[63:48] !== '0 || in_bits[15] !== 1'b0) begin
        fail($sformatf("spi_miso not low outside the read data of 0x%02h: %h", address, in_bits));
      end
      if ($isunknown(data)) fail($sformatf("read of 0x%02h returned unknown bits %h", address, data));
    endtask

    task check_read(logic [6:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                              string what = "");
      logic [31:0] data;
      spi_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%02h %s reads %h, expected %h (mask %h)", address, what, data, expected, mask));
      end
    endtask

    task write_control(logic [31:0] value);
      control_shadow = value;
      spi_write(REG_CONTROL, value);
    endtask

    task read_status(output logic [31:0] status);
      spi_read(REG_STATUS, status);
    endtask

    task clear_status();
      spi_write(REG_STATUS, STICKY_BITS);
    endtask

    task encoder_step(int direction);
      @(posedge clk);
      #(0.37 * period_ns);
      step_position(direction);
    endtask

    task encoder_move(int target, int cycles_per_count);
      while (enc_position != target) begin
        wait_cycles(cycles_per_count - 1);
        encoder_step(target > enc_position ? 1 : -1);
      end
    endtask

    task encoder_spike(int cycles);
      @(posedge clk);
      #(0.37 * period_ns);
      z_spike = 1'b1;
      drive_encoder();
      wait_cycles(cycles);
      #(0.37 * period_ns);
      z_spike = 1'b0;
      drive_encoder();
    endtask

    // wait until the pipeline has emptied, then check the last bin
    task expect_last_bin(int bin);
      wait_cycles(2500);
      while (in_record) @(posedge clk);
      if (model_last_bin != bin) fail($sformatf("last record is for bin %0d, expected bin %0d", model_last_bin, bin));
    endtask

    // the bench's view of the chip after a chip reset
    function void reset_model();
      reset_shadows();
      model_last_bin = 0;
      model_revolution = 0;
      model_direction = 1'b0;
      expect_ref_valid = 1'b0;
      index_seen = 1'b0;
      mismatch_run = 0;
      zab_last = 1'b0;
      count_offset = -enc_position;
      compute_model();
      clear_background();
    endfunction

    task apply_chip_reset(int low_cycles);
      clock_checks_on = 1'b0;
      slot_checks_on = 1'b0;
      dac_timing_on = 1'b0;
      out_timing_on = 1'b0;
      dac_state = DAC_IDLE;
      payload_valid_from = NEVER;
      @(posedge clk);
      #(0.3 * period_ns);
      drive.rst_n = 1'b0;
      -> drive_inputs;
      in_record = 1'b0;
      out_quiet = 1'b1;
      wait_cycles(2);
      #(0.5 * period_ns);
      if (record_monitor_on) begin
        if (smp_clk !== 1'b0 || out_clk !== 1'b0) fail("forwarded clocks not low in chip reset");
        if (dac_d !== '0 || out_d !== '0 || irq !== 1'b0) fail("outputs not cleared in chip reset");
      end
      wait_cycles(low_cycles - 2);
      reset_model();
      @(posedge clk);
      #(0.3 * period_ns);
      drive.rst_n = 1'b1;
      -> drive_inputs;
    endtask

    // in chip reset, test_mode hands clk to both forwarded clocks
    task check_test_clocks();
      clock_checks_on = 1'b0;
      slot_checks_on = 1'b0;
      dac_timing_on = 1'b0;
      out_timing_on = 1'b0;
      dac_state = DAC_IDLE;
      record_monitor_on = 1'b0;
      @(posedge clk);
      #(0.3 * period_ns);
      drive.rst_n = 1'b0;
      drive.test_mode = 1'b1;
      -> drive_inputs;
      repeat (8) begin
        @(posedge clk);
        #(0.25 * period_ns);
        if (smp_clk !== 1'b1 || out_clk !== 1'b1) begin
          fail($sformatf("smp_clk %b and out_clk %b with clk high in test mode", smp_clk, out_clk));
        end
        @(negedge clk);
        #(0.25 * period_ns);
        if (smp_clk !== 1'b0 || out_clk !== 1'b0) begin
          fail($sformatf("smp_clk %b and out_clk %b with clk low in test mode", smp_clk, out_clk));
        end
      end
      drive.test_mode = 1'b0;
      -> drive_inputs;
    endtask

    // In test mode the pad reset reaches every register directly, so even a pulse with no clock edge inside it must
    // clear STATUS. The pulse is placed in the cycle in which an index mismatch is on its way to STATUS, found first
    // from the interrupt of the same mismatch in functional mode.
    task check_short_reset();
      int delay = 0;

      // cycles from the index at the pad to irq
      spi_write(REG_IRQ_ENABLE, INDEX_MISMATCH);
      clear_status();
      check_irq("enabling INDEX_MISMATCH alone");
      @(posedge clk);
      #(0.37 * period_ns);
      z_spike = 1'b1;
      drive_encoder();
      while (delay < 20) begin
        @(posedge clk);
        delay++;
        #(0.1 * period_ns);
        if (irq === 1'b1) break;
      end
      z_spike = 1'b0;
      drive_encoder();
      if (irq !== 1'b1 || delay < 3) fail($sformatf("bench: irq %b %0d cycles after an index mismatch", irq, delay));
      check_status(REF_VALID | INDEX_MISMATCH, 32'hFFFF_FFFF, "an index mismatch");
      clear_status();

      // quiet inputs and monitors, then test mode
      adc_enable = 1'b0;
      wait_cycles(12);
      clock_checks_on = 1'b0;
      slot_checks_on = 1'b0;
      dac_timing_on = 1'b0;
      out_timing_on = 1'b0;
      dac_state = DAC_IDLE;
      record_monitor_on = 1'b0;
      pin_checks_on = 1'b0;
      @(posedge clk);
      #(0.7 * period_ns);
      drive.test_mode = 1'b1;
      -> drive_inputs;
      wait_cycles(20);

      // the same mismatch, and a reset pulse between the two clock edges that take it to STATUS
      @(posedge clk);
      #(0.37 * period_ns);
      z_spike = 1'b1;
      drive_encoder();
      repeat (delay - 2) @(posedge clk);
      #(0.2 * period_ns);
      z_spike = 1'b0;
      drive_encoder();
      #(0.1 * period_ns);
      drive.rst_n = 1'b0;
      -> drive_inputs;
      #(0.4 * period_ns);
      drive.rst_n = 1'b1;
      -> drive_inputs;
      reset_model();
      wait_cycles(20);
      @(posedge clk);
      #(0.7 * period_ns);
      drive.test_mode = 1'b0;
      -> drive_inputs;
      wait_cycles(12);
      monitors_after_reset();
      wait_cycles(1000);
      check_status('0, 32'hFFFF_FFFF, "a reset pulse in test mode, shorter than a clock cycle, after an index mismatch");
      check_read(REG_TRACKER, 32'h0000_02E6, 32'hFFFF_FFFF, "a reset pulse in test mode");
      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "a reset pulse in test mode");
      check_position("a reset pulse in test mode");
    endtask

    task monitors_after_reset();
      @(posedge smp_clk);
      @(posedge clk);
      clock_checks_on = 1'b1;
      dac_timing_on = 1'b1;
      out_timing_on = 1'b1;
      pin_checks_on = 1'b1;
      record_monitor_on = 1'b1;
      out_quiet = 1'b0;
      dac_state = DAC_TRACK;
      dac_slot = 0;
      fork
        begin
          wait_cycles(12);
          slot_checks_on = clock_checks_on;
        end
      join_none
    endtask

    task enter_datapath_reset();
      dac_state = DAC_IDLE;
      payload_valid_from = NEVER;
      write_control(control_shadow | DP_RESET);
      in_record = 1'b0;
      out_quiet = 1'b1;
      repeat (2) @(negedge smp_clk);
      dac_state = DAC_ZERO;
    endtask

    task leave_datapath_reset(logic [31:0] control);
      dac_state = DAC_START;
      dac_wait = 0;
      model_revolution = 0;
      clear_background();
      write_control(control);
      out_quiet = 1'b0;
      payload_valid_from = cycle + SETTLE_CYCLES;
    endtask

    task write_tone(int tone, logic [31:0] ftw, logic [15:0] amplitude, logic [15:0] ref_cos,
                              logic [15:0] ref_sin);
      cfg_ftw[tone] = ftw;
      cfg_amplitude[tone] = amplitude;
      cfg_ref_cos[tone] = ref_cos;
      cfg_ref_sin[tone] = ref_sin;
      spi_write(REG_FTW + 7'(tone), ftw);
      spi_write(REG_AMPLITUDE + 7'(tone), {16'h0, amplitude});
      spi_write(REG_REFERENCE + 7'(tone), {ref_sin, ref_cos});
    endtask

    task write_notch(int update_shift, int output_shift);
      cfg_update_shift = update_shift;
      cfg_output_shift = output_shift;
      spi_write(REG_NOTCH, {24'h0, 4'(output_shift), 4'(update_shift)});
    endtask

    task write_tracker(logic [31:0] value);
      tracker_shadow = value;
      model_direction = value[8];
      spi_write(REG_TRACKER, value);
    endtask

    // tone sets: every FTW a multiple of 2^26, so each phase repeats every 64 slots
    task program_tone_set(int set);
      if (set == 0) begin
        write_tone(0, 32'h0400_0000, 16'd16000, 16'h7FFF, 16'h0000);
        write_tone(1, 32'h0C00_0000, 16'd12000, 16'h5A82, 16'h5A82);
        write_tone(2, 32'h1800_0000, 16'd9000, 16'h9126, 16'h4000);
        write_tone(3, 32'h2C00_0000, 16'd6000, 16'hE9C6, 16'h81F3);
        write_notch(2, 13);
      end else if (set == 2) begin
        write_tone(0, 32'h0400_0000, 16'd4, 16'h5A82, 16'hA57E);
        write_tone(1, 32'h1C00_0000, 16'd2, 16'h7FFF, 16'h0000);
        write_tone(2, 32'h5000_0000, 16'd2, 16'hB505, 16'h3000);
        write_tone(3, 32'h8400_0000, 16'd1, 16'h0F00, 16'h7E00);
        write_notch(3, 0);
      end else begin
        write_tone(0, 32'h0000_0000, 16'd20000, 16'h6ED9, 16'hC000);
        write_tone(1, 32'h1400_0000, 16'd30000, 16'h7FFF, 16'h0000);
        write_tone(2, 32'h8000_0000, 16'd25000, 16'h8000, 16'h0000);
        write_tone(3, 32'h4400_0000, 16'd65535, 16'h2000, 16'hE000);
        write_notch(1, 14);
      end
      compute_model();
    endtask

    // chip reset, datapath held while the tones are set, READ_CYCLE two cycles after the arrival
    task startup(int tone_set, logic [31:0] tracker);
      logic [31:0] timing;
      apply_chip_reset(12);
      monitors_after_reset();
      enter_datapath_reset();
      program_tone_set(tone_set);
      write_tracker(tracker);
      spi_read(REG_ADC_TIMING, timing);
      spi_write(REG_ADC_TIMING, 32'(model::modulo(int'(timing[10:8]) + 2, 6)));
      for (int latency = 0; latency < DECIMATION; latency++) candidate_alive[latency] = 1'b1;
      leave_datapath_reset(OUT_ENABLE | NOTCH_ENABLE);
      wait_cycles(1500);
      clear_status();
    endtask

    task check_status(logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) != (expected & mask)) begin
        fail($sformatf("STATUS %h after %s, expected %h in mask %h", status, what, expected, mask));
      end
    endtask

    task check_position(string what);
      logic [31:0] position;
      int low;
      int span;
      spi_read(REG_POSITION, position);
      low = spi_count_first;
      span = model::modulo(spi_count_last - spi_count_first, 4096);
      if (span > 2048) begin
        low = spi_count_last;
        span = 4096 - span;
      end
      if (model::modulo(int'(position[11:0]) - low, 4096) > span) begin
        fail($sformatf("POSITION count %0d after %s, expected %0d to %0d while the read sampled it", position[11:0],
                       what, spi_count_first, spi_count_last));
      end
      if (!in_record && int'(position[31:16]) != (model_revolution & 16'hFFFF)) begin
        fail($sformatf("POSITION revolution %0d after %s, expected %0d", position[31:16], what, model_revolution));
      end

      // at rest the tracked angle lies within one count of the encoder
      if (cycle - last_step_cycle > 3000) begin
        logic [31:0] angle;
        int error;
        spi_read(REG_ANGLE, angle);
        error = int'(angle - {20'(chip_count()), 20'h0});
        if (error <= -(1 << 20) || error >= (1 << 20)) begin
          fail($sformatf("ANGLE %h with the encoder at rest at count %0d after %s", angle, chip_count(), what));
        end
      end
    endtask

    task check_irq(string what);
      logic [31:0] status;
      logic [31:0] enable;
      read_status(status);
      spi_read(REG_IRQ_ENABLE, enable);
      wait_cycles(4);
      if (irq !== |(status[6:0] & enable[6:0])) begin
        fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h after %s", irq, status, enable, what));
      end
    endtask

    // workload: full ADC rate, encoder at 3,100 rpm, every record against the model
    task run_workload();
      logic [31:0] angle_start;
      logic [31:0] angle_end;
      realtime time_start;
      realtime time_end;
      longint cycle_start;
      longint pairs_start;
      longint smp_start;
      longint cycles;
      longint pairs;
      int received_start;
      int checked_start;
      real rpm;
      startup(0, 32'h0000_02E6);
      spin_cycles_per_count = cycles_per_count_at(3100.0);
      wait_cycles(SETTLE_CYCLES + 2000);
      clear_status();
      @(posedge smp_clk);
      cycle_start = cycle;
      pairs_start = pairs_sent;
      smp_start = smp_rises;
      received_start = records_received;
      checked_start = records_payload_checked;
      spi_read(REG_ANGLE, angle_start);
      time_start = spi_sample_time;
      wait_cycles(200000);
      spi_read(REG_ANGLE, angle_end);
      time_end = spi_sample_time;
      check_status('0, STICKY_BITS, "the workload");
      @(posedge smp_clk);
      cycles = cycle - cycle_start;
      pairs = pairs_sent - pairs_start;
      if (pairs != smp_rises - smp_start) fail("the ADC source missed a slot");
      rpm = real'(angle_end - angle_start) / 4294967296.0 / ((time_end - time_start) * 1.0e-9) * 60.0;
      spin_cycles_per_count = 0.0;
      encoder_move(enc_position + model::modulo(4 - chip_count(), 8), 300);
      expect_last_bin(chip_bin());
      if (cycles % pairs == 0) $display("FIGURE adc_sample_cycles %0d", cycles / pairs);
      else $display("FIGURE adc_sample_cycles %0.3f", real'(cycles) / real'(pairs));
      $display("FIGURE spin_rpm %0d", longint'(rpm + 0.5));
      note($sformatf("window of %0d cycles: %0d pairs, %0d records, %0d with payload checked", cycles, pairs,
                     records_received - received_start, records_payload_checked - checked_start));
      if (rpm < 3000.0 || rpm > 3200.0) fail($sformatf("tracked spin rate %0.1f rpm with the encoder at 3,100 rpm", rpm));
      if (records_received - received_start < 40) fail("fewer than 40 records in the workload window");
      if (records_payload_checked - checked_start != records_received - received_start) begin
        fail("a record of the workload window went without a payload check");
      end
    endtask

    // each reset alone in mid-traffic
    task run_resets();
      logic [31:0] timing;
      logic [31:0] timing_after;
      logic [31:0] data;
      logic [63:0] in_bits;
      int count_before;
      startup(0, 32'h0000_02E6);
      spin_cycles_per_count = 100.3;
      wait_cycles(SETTLE_CYCLES + 6000);
      if (loop_latency < 0) fail("no record resolved the loop latency");
      spi_read(REG_ADC_TIMING, timing);

      // datapath reset
      wait (in_record);
      enter_datapath_reset();
      check_read(REG_FTW + 1, cfg_ftw[1], 32'hFFFF_FFFF, "in datapath reset");
      check_read(REG_REFERENCE + 2, {cfg_ref_sin[2], cfg_ref_cos[2]}, 32'hFFFF_FFFF, "in datapath reset");
      count_before = chip_count();
      check_position("encoder moves in datapath reset");
      wait_cycles(600);
      if (chip_count() == count_before) fail("the encoder did not move");
      check_position("encoder moves in datapath reset");
      check_status('0, FIFO_OVERFLOW, "100 slots of datapath reset");
      bin_gaps_allowed = 1'b1;
      leave_datapath_reset(OUT_ENABLE | NOTCH_ENABLE);
      check_status(CLEAR_BUSY, CLEAR_BUSY, "the datapath reset release");
      wait_cycles(3000);
      bin_gaps_allowed = 1'b0;
      wait_cycles(3000);

      // ADC capture reset
      clear_status();
      payload_valid_from = NEVER;
      write_control(control_shadow | ADC_RESET);
      check_read(REG_ADC_TIMING, {21'h0, 3'b000, 5'h0, timing[2:0]}, 32'h0000_0707, "in ADC capture reset");
      wait_cycles(300);
      check_status('0, FIFO_OVERFLOW | EMPTY_SLOT, "ADC capture reset");
      write_control(control_shadow & ~ADC_RESET);
      payload_valid_from = cycle + SETTLE_CYCLES;
      spi_read(REG_ADC_TIMING, timing_after);
      if (timing_after[10:8] != timing[10:8]) begin
        fail($sformatf("ARRIVAL_CYCLE %0d after the ADC capture reset, %0d before", timing_after[10:8], timing[10:8]));
      end
      wait_cycles(SETTLE_CYCLES + 3000);
      check_status('0, FIFO_OVERFLOW | EMPTY_SLOT, "the ADC capture reset release");

      // SPI frame cut by spi_cs_n
      spi_transfer({1'b0, REG_IRQ_ENABLE, 32'h0000_007F, 24'h0}, 13, in_bits);
      spi_write(REG_IRQ_ENABLE, 32'h0000_002A);
      check_read(REG_IRQ_ENABLE, 32'h0000_002A, 32'hFFFF_FFFF, "a frame cut after 13 bits and a full one");
      spi_transfer({1'b0, REG_IRQ_ENABLE, 32'h0000_0055, 24'h0}, 39, in_bits);
      check_read(REG_IRQ_ENABLE, 32'h0000_002A, 32'hFFFF_FFFF, "a write frame cut after 39 bits");
      spi_transfer({1'b1, REG_TRACKER, 56'h0}, 30, in_bits);
      check_read(REG_TRACKER, tracker_shadow, 32'hFFFF_FFFF, "a read frame cut in its data");
      spi_write(REG_IRQ_ENABLE, 32'h0000_0000);
      check_irq("the SPI frames");

      // chip reset with a frame that began inside it
      wait (in_record);
      spin_cycles_per_count = 0.0;
      fork
        apply_chip_reset(30);
        begin
          wait_cycles(10);
          spi_write(REG_IRQ_ENABLE, 32'h0000_007F);
        end
      join
      monitors_after_reset();
      wait_cycles(200);
      check_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "a frame that began in chip reset");

      // chip reset in mid-traffic, with a frame in the first cycle after it
      startup(0, 32'h0000_02E6);
      spin_cycles_per_count = 100.3;
      wait_cycles(SETTLE_CYCLES + 3000);
      wait (in_record);
      spin_cycles_per_count = 0.0;
      wait_cycles(4);
      apply_chip_reset(20);
      fork
        monitors_after_reset();
        begin
          wait_cycles(3);
          #(0.5 * period_ns);
          spi_write(REG_IRQ_ENABLE, 32'h0000_0033);
        end
      join
      check_read(REG_IRQ_ENABLE, 32'h0000_0033, 32'hFFFF_FFFF, "a frame right after the chip reset");
      check_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_TRACKER, 32'h0000_02E6, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_NOTCH, 32'h0000_0084, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_FTW + 2, 32'h0, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_AMPLITUDE + 1, 32'h0, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_REFERENCE + 3, 32'h0000_7FFF, 32'hFFFF_FFFF, "chip reset");
      check_read(REG_ADC_TIMING, 32'h3, 32'h0000_00FF, "chip reset");
      check_status('0, 32'hFFFF_FFFF & ~ENCODER_ERROR, "chip reset");
      check_position("chip reset");
      spi_read(REG_ADC_TIMING, timing_after);
      if (timing_after[10:8] != timing[10:8]) begin
        fail($sformatf("ARRIVAL_CYCLE %0d after the chip reset, %0d before", timing_after[10:8], timing[10:8]));
      end

      // chip resets between two ADC pairs, with the ADC idle until the registers are read
      // No adc_dclk edge comes inside these resets, so the ADC side must take the chip reset without one. The last
      // two see traffic that differs by one pair, so that the FIFO write pointer to be cleared is nonzero in one.
      for (int traffic = 0; traffic < 3; traffic++) begin
        adc_enable = 1'b1;
        wait_cycles(600 + 6 * traffic);
        @(posedge smp_clk);
        wait_cycles(4);
        adc_enable = 1'b0;
        apply_chip_reset(20);
        monitors_after_reset();
        wait_cycles(1000);
        check_status('0, 32'hFFFF_FFFF, "a chip reset between ADC pairs, with the ADC idle since");
        check_read(REG_ADC_TIMING, 32'h3, 32'hFFFF_FFFF, "a chip reset between ADC pairs, with the ADC idle since");
      end
      adc_enable = 1'b1;
    endtask

    // register traffic
    task run_registers();
      logic [31:0] data;
      int arrival;
      logic [31:0] pattern;
      adc_enable = 1'b0;
      apply_chip_reset(12);
      monitors_after_reset();
      wait_cycles(5000);

      // reset values
      for (int address = 0; address < 128; address++) begin
        check_read(7'(address), reset_value(address), 32'hFFFF_FFFF, "after chip reset");
      end

      // read and write masks
      dac_state = DAC_IDLE;
      for (int address = 0; address < 128; address++) begin
        if (address == REG_CONTROL || address == REG_STATUS) continue;
        pattern = (address % 2 == 0) ? 32'hFFFF_FFFF : 32'hA5C3_5A3C;
        spi_write(7'(address), pattern);
        check_read(7'(address), (pattern & write_mask(address)) | (reset_value(address) & ~write_mask(address)),
                   32'hFFFF_FFFF, "after a write");
        if (write_mask(address) != 0) begin
          spi_write(7'(address), ~pattern);
          check_read(7'(address), (~pattern & write_mask(address)) | (reset_value(address) & ~write_mask(address)),
                     32'hFFFF_FFFF, "after a write");
          spi_write(7'(address), reset_value(address));
        end
      end
      check_read(REG_NOTCH, 32'h0, 32'hFFFF_0000, "THRESHOLD");
      spi_write(REG_CONTROL, 32'hFFFF_FEF0);
      check_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "writes to unused CONTROL bits");
      spi_write(REG_CONTROL, 32'h0000_000F);
      check_read(REG_CONTROL, 32'h0000_000F, 32'hFFFF_FFFF, "a CONTROL write");
      spi_write(REG_CONTROL, 32'h0);
      check_read(REG_STATUS, CLEAR_BUSY, 32'hFFFF_FFFF, "a datapath reset release");
      reset_shadows();
      repeat (4) @(negedge smp_clk);
      dac_state = DAC_ZERO;
      wait_cycles(5000);
      spi_write(REG_STATUS, 32'hFFFF_FFFF);
      check_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "a STATUS write with nothing set");
      spi_write(REG_CONTROL, BG_CLEAR);
      check_read(REG_CONTROL, BG_CLEAR, 32'hFFFF_FFFF, "a BG_CLEAR write");
      wait_cycles(5000);
      spi_write(REG_CONTROL, BG_CLEAR);
      check_read(REG_STATUS, CLEAR_BUSY, 32'hFFFF_FFFF, "a BG_CLEAR write");
      wait_cycles(5000);
      check_read(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "the end of a clear");

      // ARRIVAL_CYCLE follows the phase of the ADC pair
      adc_enable = 1'b1;
      wait_cycles(200);
      spi_read(REG_ADC_TIMING, data);
      arrival = int'(data[10:8]);
      note($sformatf("ARRIVAL_CYCLE %0d", arrival));
      for (int shift = 1; shift <= 3; shift++) begin
        adc_phase = shift;
        wait_cycles(60);
        check_read(REG_ADC_TIMING, 32'((model::modulo(arrival + shift, 6) << 8) | 3), 32'h0000_0707,
                   $sformatf("the ADC pair moved %0d cycles later", shift));
      end
      adc_phase = 0;
      spi_write(REG_ADC_TIMING, 32'(model::modulo(arrival + 2, 6)));
      wait_cycles(100);
      clear_status();
      check_status('0, 32'hFFFF_FFFF, "a steady ADC stream");

      // EMPTY_SLOT and FIFO_OVERFLOW, cleared one by one
      adc_skip_slots = 1;
      wait_cycles(60);
      check_status(EMPTY_SLOT, 32'hFFFF_FFFF, "a slot without a pair");
      adc_fast_slots = 16;
      wait_cycles(120);
      adc_skip_slots = 12;
      wait_cycles(120);
      check_status(EMPTY_SLOT | FIFO_OVERFLOW, 32'hFFFF_FFFF, "two pairs a slot");
      spi_write(REG_STATUS, 32'h0);
      check_status(EMPTY_SLOT | FIFO_OVERFLOW, 32'hFFFF_FFFF, "a STATUS write of 0");
      spi_write(REG_STATUS, EMPTY_SLOT);
      check_status(FIFO_OVERFLOW, 32'hFFFF_FFFF, "clearing EMPTY_SLOT");
      spi_write(REG_STATUS, FIFO_OVERFLOW);
      check_status('0, 32'hFFFF_FFFF, "clearing FIFO_OVERFLOW");

      // ENCODER_ERROR and the interrupt
      @(posedge clk);
      #(0.37 * period_ns);
      enc_position += 2;
      count_offset -= 2;
      drive_encoder();
      wait_cycles(20);
      check_status(ENCODER_ERROR, 32'hFFFF_FFFF, "both encoder inputs changing at once");
      check_position("an encoder error");
      spi_write(REG_IRQ_ENABLE, ENCODER_ERROR);
      check_irq("enabling ENCODER_ERROR");
      if (irq !== 1'b1) fail("irq low with ENCODER_ERROR set and enabled");
      spi_write(REG_IRQ_ENABLE, FIFO_OVERFLOW | EMPTY_SLOT);
      check_irq("enabling other events");
      spi_write(REG_IRQ_ENABLE, STICKY_BITS);
      spi_write(REG_STATUS, ENCODER_ERROR);
      check_irq("clearing ENCODER_ERROR");
      if (irq !== 1'b0) fail("irq high after clearing the only event");

      // a STATUS clear in the same cycle as its event: events every cycle keep irq high throughout
      spi_write(REG_IRQ_ENABLE, ENCODER_ERROR);
      encoder_toggle = 1'b1;
      wait_cycles(20);
      irq_must_stay_high = 1'b1;
      spi_write(REG_STATUS, ENCODER_ERROR);
      wait_cycles(60);
      irq_must_stay_high = 1'b0;
      encoder_toggle = 1'b0;
      wait_cycles(2);
      drive_encoder();
      wait_cycles(20);
      check_status(ENCODER_ERROR, 32'hFFFF_FFFF, "a STATUS clear during events");
      check_position("encoder errors every cycle");
      clear_status();
      check_irq("the end of the encoder errors");

      // first index at any count, then d = 4 pulls, d = 8 is a mismatch
      write_tracker(32'h0064_02E6);
      encoder_move(enc_position + model::modulo(2 - enc_position, 4), 20);
      encoder_spike(8);
      wait_cycles(20);
      check_status(REF_VALID | CLEAR_BUSY, 32'hFFFF_FFFF, "the first index");
      check_position("the first index");
      wait_cycles(5000);
      encoder_move(enc_position + 4, 20);
      encoder_spike(8);
      check_position("an index four counts away");
      check_status(REF_VALID, 32'hFFFF_FFFF, "an index four counts away");
      encoder_move(enc_position + 8, 20);
      encoder_spike(8);
      check_position("an index eight counts away");
      check_status(REF_VALID | INDEX_MISMATCH | ENCODER_ERROR, 32'hFFFF_FFFF & ~ENCODER_ERROR, "an index eight counts away");
      spi_write(REG_STATUS, 32'hFFFF_FFFF);
      check_status(REF_VALID, 32'hFFFF_FFFF, "a STATUS write to the levels");

      // bins faster than CIC blocks
      encoder_move(enc_position + 160, 10);
      wait_cycles(2000);
      check_status(REF_VALID | BIN_OVERRUN, 32'hFFFF_FFFF, "bins faster than blocks");
      check_irq("bin overrun with every event enabled");

      check_short_reset();

      // test mode last, because it leaves the chip in reset
      check_test_clocks();
    endtask

    // index and reversal
    task run_index();
      int start;
      index_position = 1202;
      start = index_position + 1022;
      enc_position = start;
      drive_encoder();
      startup(0, 32'h0FF4_02E6);
      wait_cycles(SETTLE_CYCLES);

      // before the first index
      encoder_move(start + 20, 60);
      expect_last_bin(2);

      // backward to the index at another count
      encoder_move(index_position, 12);
      if (realign_count != 1) fail("bench: the index was not crossed");
      check_status(REF_VALID | CLEAR_BUSY, 32'hFFFF_FFFF & ~ENCODER_ERROR, "the first index");
      check_position("the first index");
      encoder_move(index_position - 2, 12);
      wait_cycles(SETTLE_CYCLES);
      clear_status();

      // forward over the index at its own count, into bins 511, 0 and 1
      encoder_move(index_position + 22, 60);
      expect_last_bin(1);
      check_status(REF_VALID, 32'hFFFF_FFFF, "an index at its count");
      check_position("an index at its count");

      // a spike of enc_z with a and b high, and one without
      encoder_move(index_position + 24, 60);
      encoder_spike(8);
      check_position("a spike of enc_z");
      check_status(REF_VALID | INDEX_MISMATCH, 32'hFFFF_FFFF, "a spike of enc_z");
      clear_status();
      encoder_move(index_position + 25, 60);
      encoder_spike(8);
      check_status(REF_VALID, 32'hFFFF_FFFF, "a spike of enc_z with b low");
      encoder_move(index_position + 24, 60);

      // the datapath reset restarts the revolution count
      enter_datapath_reset();
      leave_datapath_reset(OUT_ENABLE | NOTCH_ENABLE);
      wait_cycles(SETTLE_CYCLES);

      // second and third mismatch with the same d: realignment
      encoder_spike(8);
      check_position("a second mismatch");
      if (realign_count != 1) fail("bench: realigned early");
      encoder_spike(8);
      if (realign_count != 2) fail("bench: no realignment");
      check_status(REF_VALID | CLEAR_BUSY | INDEX_MISMATCH, 32'hFFFF_FFFF, "a third mismatch");
      check_position("a third mismatch");
      wait_cycles(SETTLE_CYCLES);
      clear_status();
      encoder_move(enc_position + 20, 60);
      expect_last_bin(1);

      // reversal: no records backward, none until the last bin is passed
      encoder_move(enc_position + (36 - chip_count()), 60);
      expect_last_bin(4);
      encoder_move(enc_position - 24, 60);
      expect_last_bin(4);
      encoder_move(enc_position + 32, 60);
      expect_last_bin(5);

      // a probe dithering on the boundary of bins 5 and 6
      encoder_move(enc_position + (47 - chip_count()), 60);
      repeat (12) begin
        encoder_step(1);
        wait_cycles(150);
        encoder_step(-1);
        wait_cycles(150);
      end
      expect_last_bin(6);
      check_status(REF_VALID, 32'hFFFF_FFFF, "reversal and dither");
    endtask

    // bins 448 cycles apart, 64 more than a CIC block, so that no event waits while another arrives
    task run_dense();
      enc_position = 0;
      drive_encoder();
      startup(1, 32'h0000_02E6);
      wait_cycles(SETTLE_CYCLES);
      encoder_move(24 * 8 + 4, 56);
      expect_last_bin(24);
      check_status('0, STICKY_BITS, "bins 448 cycles apart");
    endtask

    // requests that meet on one resource, the interrupt and the excitation
    task run_conflicts();
      int cleared_skips;
      enc_position = 0;
      drive_encoder();
      startup(1, 32'h0000_02E6);
      wait_cycles(SETTLE_CYCLES);

      // a bin every 512 cycles: notch writes meet framer reads
      encoder_move(16 * 8 + 4, 64);
      expect_last_bin(16);
      check_status('0, STICKY_BITS, "dense bins");

      // DIRECTION = 1 revisits bins with their background
      write_tracker(32'h0000_03E6);
      encoder_move(enc_position - 64, 70);
      expect_last_bin(8);

      // notch off, other shifts, forward again
      write_notch(5, 12);
      write_control(OUT_ENABLE);
      write_tracker(32'h0000_02E6);
      encoder_move(enc_position + 48, 70);
      expect_last_bin(14);
      write_control(OUT_ENABLE | NOTCH_ENABLE);
      check_status('0, STICKY_BITS, "revisits");

      // bins faster than blocks
      bin_gaps_allowed = 1'b1;
      bins_skipped = 0;
      encoder_move(enc_position + 26 * 8, 10);
      wait_cycles(1000);
      encoder_move(enc_position + 24, 70);
      expect_last_bin(43);
      bin_gaps_allowed = 1'b0;
      check_status(BIN_OVERRUN, STICKY_BITS, "bins faster than blocks");
      if (bins_skipped == 0) fail("no bin was dropped at four bins a block");
      clear_status();

      // background clear against arriving bins
      bin_gaps_allowed = 1'b1;
      bins_skipped = 0;
      spin_cycles_per_count = 64.0;
      wait_cycles(1000);
      clear_background();
      repeat (4) spi_write(REG_CONTROL, control_shadow | BG_CLEAR);
      check_read(REG_CONTROL, control_shadow | BG_CLEAR, 32'hFFFF_FFFF, "a running clear");
      wait_cycles(3000);
      spin_cycles_per_count = 0.0;
      encoder_move(enc_position + model::modulo(4 - chip_count(), 8), 70);
      expect_last_bin(chip_bin());
      bin_gaps_allowed = 1'b0;
      cleared_skips = bins_skipped;
      check_status(CLEAR_DROP, STICKY_BITS | CLEAR_BUSY, "bins during a clear");
      if (cleared_skips == 0) fail("no bin was dropped during the clear");
      check_read(REG_CONTROL, control_shadow, 32'hFFFF_FFFF, "the end of a clear");

      // interrupt on CLEAR_DROP
      spi_write(REG_IRQ_ENABLE, CLEAR_DROP);
      check_irq("enabling CLEAR_DROP");
      if (irq !== 1'b1) fail("irq low with CLEAR_DROP set and enabled");
      clear_status();
      check_irq("clearing CLEAR_DROP");
      spi_write(REG_IRQ_ENABLE, 32'h0);

      // small signals and a small output shift, so that rounding shows in the records
      enter_datapath_reset();
      program_tone_set(2);
      leave_datapath_reset(OUT_ENABLE | NOTCH_ENABLE);
      wait_cycles(SETTLE_CYCLES);
      encoder_move(enc_position + 6 * 8, 70);
      expect_last_bin(chip_bin());
      write_tracker(32'h0000_03E6);
      encoder_move(enc_position - 4 * 8, 70);
      expect_last_bin(chip_bin());
      write_tracker(32'h0000_02E6);
      encoder_move(enc_position + 2 * 8, 70);
      expect_last_bin(chip_bin());
      check_status('0, STICKY_BITS, "small signals");
    endtask

  endclass

  // top

  sequences bench = new();

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    reset_shadows();
    clock_on = 1'b1;

    // power-up: the ADC and SPI clocks tick inside the chip reset, so that flip-flops whose clock is otherwise
    // idle take their asynchronous reset in an edge-driven simulation, as they do by level in silicon
    repeat (3) begin
      #(period_ns);
      drive.adc_dclk = 1'b1;
      drive.spi_sclk = 1'b1;
      -> drive_inputs;
      #(period_ns);
      drive.adc_dclk = 1'b0;
      drive.spi_sclk = 1'b0;
      -> drive_inputs;
    end
    fork
      begin
        #(period_ns * 420000.0);
        fail("watchdog");
        $display("BENCH FAIL: watchdog after 420000 cycles");
        $finish;
      end
    join_none
    drive_encoder();
    case (test_name)
      "workload": bench.run_workload();
      "resets": bench.run_resets();
      "registers": bench.run_registers();
      "index": bench.run_index();
      "conflicts": bench.run_conflicts();
      "dense": bench.run_dense();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_cycles(100);
    note($sformatf("%0d records, %0d payloads checked (%0d on a nonzero background), %0d unchecked, %0d DAC words checked",
                   records_received, records_payload_checked, records_on_background, records_unchecked, dac_words_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

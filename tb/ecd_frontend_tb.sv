`timescale 1ns / 1ps

module ecd_frontend_tb;

  import ecd_model_pkg::*;

  // register map
  localparam logic [5:0] ADDR_FTW = 6'h00;
  localparam logic [5:0] ADDR_AMPLITUDE = 6'h04;
  localparam logic [5:0] ADDR_REFERENCE = 6'h08;
  localparam logic [5:0] ADDR_FRONTEND_ID = 6'h0C;
  localparam logic [31:0] REFERENCE_RESET = 32'h0000_7FFF;

  localparam int SLOT_CYCLES = 6;
  localparam int DECIMATION_CYCLES = DECIMATION * SLOT_CYCLES;
  localparam int REFERENCE_OFFSET = 11;
  localparam int REFERENCE_STEP = 32;
  localparam int DAC_MAX = 8191;
  localparam int DAC_MIN = -8192;
  localparam longint WATCHDOG_CYCLES = 200000;

  // pins
  typedef struct packed {
    logic rst_n;
    logic cfg_rst_n;
    logic sample_slot;
    logic sample_valid;
    logic [13:0] sample_coil0;
    logic [13:0] sample_coil1;
    logic cfg_write;
    logic cfg_read;
    logic [5:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic test_mode;
    logic scan_en;
    logic [1:0] scan_in;
  } input_pins_t;

  localparam input_pins_t INPUTS_IDLE = '{rst_n: 1'b0, cfg_rst_n: 1'b0, sample_slot: 1'b0, sample_valid: 1'b0,
                                          sample_coil0: '0, sample_coil1: '0, cfg_write: 1'b0, cfg_read: 1'b0,
                                          cfg_addr: '0, cfg_wdata: '0, test_mode: 1'b0, scan_en: 1'b0,
                                          scan_in: 2'b00};

  logic clk = 1'b0;
  input_pins_t pins = INPUTS_IDLE;
  wire [31:0] cfg_rdata;
  wire exc_valid;
  wire [13:0] exc_data;
  wire iq_valid;
  wire [3:0] iq_stream;
  wire [31:0] iq_data;
  wire [1:0] scan_out;

  ecd_frontend dut (
    .clk(clk),
    .rst_n(pins.rst_n),
    .cfg_rst_n(pins.cfg_rst_n),
    .sample_slot(pins.sample_slot),
    .sample_valid(pins.sample_valid),
    .sample_coil0(pins.sample_coil0),
    .sample_coil1(pins.sample_coil1),
    .cfg_write(pins.cfg_write),
    .cfg_read(pins.cfg_read),
    .cfg_addr(pins.cfg_addr),
    .cfg_wdata(pins.cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .exc_valid(exc_valid),
    .exc_data(exc_data),
    .iq_valid(iq_valid),
    .iq_stream(iq_stream),
    .iq_data(iq_data),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(scan_out)
  );

  // input drive
  // only this module-level process writes the pins, because a flat Verilator build was seen to miss writes to
  // design inputs made from class methods and forked tasks; the copy comes before the wait, so that a trigger
  // at time zero is not lost
  input_pins_t drive = INPUTS_IDLE;
  event drive_inputs;

  always begin
    pins = drive;
    @(drive_inputs);
  end

  real period_ns = 8.5106;
  string test_name = "random";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;

  // core clock, started once the period is read
  bit clock_on = 1'b0;

  always begin
    wait (clock_on);
    #(period_ns / 2.0) clk = ~clk;
  end

  // errors are counted and printed, and the single $error comes after the verdict line, because Verilator
  // stops at the first one
  function automatic void stop_failed(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= 20) stop_failed($sformatf("%0d errors, stopped", errors));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) stop_failed($sformatf("watchdog after %0d cycles", cycle));
  end

  // stimulus random numbers, independent of the simulator's generator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // model of the register bank and the datapath, stepped once per cycle

  logic [31:0] register_ftw[NUM_TONES];
  logic [15:0] register_amplitude[NUM_TONES];
  logic [31:0] register_reference[NUM_TONES];

  function automatic void reset_registers();
    for (int t = 0; t < NUM_TONES; t++) begin
      register_ftw[t] = '0;
      register_amplitude[t] = '0;
      register_reference[t] = REFERENCE_RESET;
    end
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] address);
    int t = int'(address[1:0]);
    if (t < NUM_TONES) begin
      case (address[5:2])
        4'd0: return register_ftw[t];
        4'd1: return {16'h0000, register_amplitude[t]};
        4'd2: return register_reference[t];
        default: ;
      endcase
    end
    if (address == ADDR_FRONTEND_ID) return 32'(NUM_TONES);
    return '0;
  endfunction

  function automatic void register_write(logic [5:0] address, logic [31:0] data);
    int t = int'(address[1:0]);
    if (t >= NUM_TONES) return;
    case (address[5:2])
      4'd0: register_ftw[t] = data;
      4'd1: register_amplitude[t] = data[15:0];
      4'd2: register_reference[t] = data;
      default: ;
    endcase
  endfunction

  class decimation;
    longint start_cycle;
    int filtered[NUM_STREAMS];
    int rotated[NUM_STREAMS];
    bit tone_ready[NUM_TONES];
    int next_stream;
  endclass

  cic_filter filters[NUM_STREAMS];
  decimation pending[$];
  longint slot_index = -1;
  int slot_cycle = -1;
  phase_t phase[NUM_TONES];
  phase_t next_phase[NUM_TONES];
  logic [15:0] amplitude_read[NUM_TONES];
  int dac_current = 0;
  int dac_previous = 0;
  logic [31:0] rdata_expected = '0;
  bit rdata_known = 1'b0;

  // figures
  int exc_checked = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int near_limit = 0;
  int iq_checked = 0;
  logic [13:0] exc_data_held = '0;
  logic [31:0] iq_data_held = '0;
  int held_checked = 0;
  int rdata_checked = 0;
  int decimations_done = 0;
  int decimations_dropped = 0;
  int datapath_resets = 0;
  int register_resets = 0;

  function automatic void clear_datapath();
    exc_data_held = '0;
    iq_data_held = '0;
    foreach (filters[k]) filters[k].clear();
    decimations_dropped += pending.size();
    pending.delete();
    slot_index = -1;
    slot_cycle = -1;
  endfunction

  function automatic void start_slot();
    int x0;
    int x1;
    slot_index++;
    slot_cycle = 0;
    dac_previous = dac_current;
    for (int t = 0; t < NUM_TONES; t++) phase[t] = (slot_index == 0) ? '0 : next_phase[t];

    x0 = pins.sample_valid ? int'(signed'(pins.sample_coil0)) : 0;
    x1 = pins.sample_valid ? int'(signed'(pins.sample_coil1)) : 0;
    for (int t = 0; t < NUM_TONES; t++) begin
      filters[model::stream_index(t, 0, 0)].slot(model::mix_i(x0, phase[t]));
      filters[model::stream_index(t, 0, 1)].slot(model::mix_q(x0, phase[t]));
      filters[model::stream_index(t, 1, 0)].slot(model::mix_i(x1, phase[t]));
      filters[model::stream_index(t, 1, 1)].slot(model::mix_q(x1, phase[t]));
    end

    if (slot_index % DECIMATION == DECIMATION - 1) begin
      decimation block = new();
      block.start_cycle = cycle;
      block.next_stream = 0;
      for (int k = 0; k < NUM_STREAMS; k++) block.filtered[k] = filters[k].decimate();
      for (int t = 0; t < NUM_TONES; t++) block.tone_ready[t] = 1'b0;
      pending.push_back(block);
    end
  endfunction

  function automatic void finish_dac();
    longint sum = 0;
    longint scaled;
    for (int t = 0; t < NUM_TONES; t++) sum += longint'(amplitude_read[t]) * longint'(model::sine(phase[t]));
    scaled = (sum + (longint'(1) <<< 17)) >>> 18;
    dac_current = model::dac_word(phase, amplitude_read);
    if (scaled > DAC_MAX) saturated_high++;
    if (scaled < DAC_MIN) saturated_low++;
    if (scaled >= DAC_MAX - 40 && scaled <= DAC_MAX + 40) near_limit++;
    if (scaled >= DAC_MIN - 40 && scaled <= DAC_MIN + 40) near_limit++;
  endfunction

  function automatic void read_references();
    foreach (pending[j]) begin
      for (int t = 0; t < NUM_TONES; t++) begin
        if (cycle == pending[j].start_cycle + REFERENCE_OFFSET + REFERENCE_STEP * t) begin
          for (int c = 0; c < 2; c++) begin
            int i_out;
            int q_out;
            model::rotate(pending[j].filtered[model::stream_index(t, c, 0)],
                          pending[j].filtered[model::stream_index(t, c, 1)],
                          register_reference[t][15:0], register_reference[t][31:16], i_out, q_out);
            pending[j].rotated[model::stream_index(t, c, 0)] = i_out;
            pending[j].rotated[model::stream_index(t, c, 1)] = q_out;
          end
          pending[j].tone_ready[t] = 1'b1;
        end
      end
    end
  endfunction

  // dac(s) comes in slot cycle 3 of slot s + 1, so slot 0 of every datapath release carries no word
  function automatic void check_excitation();
    bit expected = (slot_cycle == 3 && slot_index > 0);
    if (!expected) begin
      if (exc_valid !== 1'b0) fail($sformatf("exc_valid=%b in slot cycle %0d of slot %0d", exc_valid, slot_cycle,
                                             slot_index));
      else if (exc_data !== exc_data_held) fail($sformatf("exc_data=0x%h between strobes, held 0x%h", exc_data,
                                                          exc_data_held));
      else held_checked++;
    end else if (exc_valid !== 1'b1) begin
      fail($sformatf("exc_valid=%b in slot cycle 3 of slot %0d", exc_valid, slot_index));
    end else if (exc_data !== 14'(dac_previous)) begin
      fail($sformatf("exc_data of slot %0d: 0x%h, expected 0x%h (%0d)", slot_index - 1, exc_data, 14'(dac_previous),
                     dac_previous));
    end else begin
      exc_checked++;
    end
    if (exc_valid === 1'b1) exc_data_held = exc_data;
  endfunction

  function automatic void check_iq();
    decimation block;
    int k;
    if (pending.size() > 0 && cycle - pending[0].start_cycle > DECIMATION_CYCLES) begin
      fail($sformatf("decimation of cycle %0d: %0d of %0d words within %0d cycles", pending[0].start_cycle,
                     pending[0].next_stream, NUM_STREAMS, DECIMATION_CYCLES));
      void'(pending.pop_front());
    end
    if (iq_valid === 1'b0) begin
      if (iq_data !== iq_data_held) fail($sformatf("iq_data=0x%h between strobes, held 0x%h", iq_data, iq_data_held));
      else held_checked++;
      return;
    end
    iq_data_held = iq_data;
    if (iq_valid !== 1'b1) begin
      fail("iq_valid unknown");
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("iq_valid with stream %0d and no decimation due", iq_stream));
      return;
    end
    block = pending[0];
    k = block.next_stream;
    if (iq_stream !== 4'(k)) begin
      fail($sformatf("iq_stream=%0d, expected %0d", iq_stream, k));
    end else if (!block.tone_ready[k / 4]) begin
      fail($sformatf("stream %0d presented before REFERENCE[%0d] is read", k, k / 4));
    end else if (iq_data !== 32'(block.rotated[k])) begin
      fail($sformatf("iq_data of stream %0d: 0x%h, expected 0x%h (filter output I/Q %0d %0d)", k, iq_data,
                     32'(block.rotated[k]), block.filtered[k & ~1], block.filtered[k | 1]));
    end else begin
      iq_checked++;
    end
    block.next_stream++;
    if (block.next_stream == NUM_STREAMS) begin
      void'(pending.pop_front());
      decimations_done++;
    end
  endfunction

  function automatic void model_cycle();
    // register bank reset acts at once, so a datapath read in this cycle sees reset values
    if (pins.cfg_rst_n !== 1'b1) begin
      reset_registers();
      rdata_known = 1'b0;
    end

    if (pins.rst_n !== 1'b1) begin
      clear_datapath();
      if (checks_on && exc_valid !== 1'b0) fail($sformatf("exc_valid=%b in datapath reset", exc_valid));
      if (checks_on && iq_valid !== 1'b0) fail($sformatf("iq_valid=%b in datapath reset", iq_valid));
    end else begin
      if (pins.sample_slot) start_slot();
      else if (slot_cycle >= 0) slot_cycle++;

      // register read points
      if (slot_cycle >= 1 && slot_cycle <= NUM_TONES) begin
        next_phase[slot_cycle - 1] = phase[slot_cycle - 1] + register_ftw[slot_cycle - 1];
      end
      if (slot_cycle >= 2 && slot_cycle < 2 + NUM_TONES) begin
        amplitude_read[slot_cycle - 2] = register_amplitude[slot_cycle - 2];
        if (slot_cycle == 1 + NUM_TONES) finish_dac();
      end
      read_references();

      if (checks_on) begin
        check_excitation();
        check_iq();
      end
    end

    // read data holds from the cycle after the read
    if (checks_on && rdata_known) begin
      if (cfg_rdata !== rdata_expected) fail($sformatf("cfg_rdata=0x%h, expected 0x%h", cfg_rdata, rdata_expected));
      else rdata_checked++;
    end
    if (pins.cfg_rst_n === 1'b1 && pins.cfg_read) begin
      rdata_expected = register_value(pins.cfg_addr);
      rdata_known = 1'b1;
    end
    if (pins.cfg_rst_n === 1'b1 && pins.cfg_write) register_write(pins.cfg_addr, pins.cfg_wdata);
  endfunction

  // inputs change 0.2 of a period after the rising edge, outputs are judged at the falling edge
  always @(negedge clk) model_cycle();

  // stimulus: one process drives every cycle

  int slot_timer = 0;
  longint drive_cycle = 0;
  longint drive_slot = -1;
  longint last_block_cycle = -1;
  bit want_rst_n = 1'b0;
  bit want_cfg_rst_n = 1'b0;
  bit request_write = 1'b0;
  bit request_read = 1'b0;
  logic [5:0] request_address = '0;
  logic [31:0] request_data = '0;
  int write_percent = 0;
  int read_percent = 0;
  int empty_percent = 10;
  int sample_mode = 0;
  int extreme_run = 0;
  int reset_trigger = 0;
  bit reset_fired = 1'b0;
  logic [13:0] extreme_value = 14'h2000;

  function automatic logic [13:0] next_sample();
    case (sample_mode)
      1: begin
        if (extreme_run == 0) begin
          extreme_value = chance(50) ? 14'h2000 : 14'h1FFF;
          extreme_run = 1 + random_below(96);
        end
        extreme_run--;
        return extreme_value;
      end
      2: return 14'(random_below(32) - 16);
      3: return chance(50) ? 14'h2000 : 14'h1FFF;
      4: return 14'h2000;
      default: return 14'(random32());
    endcase
  endfunction

  function automatic logic [5:0] random_address();
    if (chance(80)) return 6'(random_below(13));
    return 6'(random32());
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(0.2 * period_ns);
    if (reset_trigger != 0 && ((reset_trigger == 1) ? exc_valid : iq_valid) === 1'b1) begin
      want_rst_n = 1'b0;
      reset_trigger = 0;
      reset_fired = 1'b1;
      datapath_resets++;
    end
    drive.rst_n = want_rst_n;
    drive.cfg_rst_n = want_cfg_rst_n;

    // slot strobe from a free-running counter, as the chip's divider gives it
    drive.sample_slot = (slot_timer == 0);
    if (drive.sample_slot) begin
      logic [13:0] coil0 = next_sample();
      logic [13:0] coil1 = next_sample();
      drive.sample_valid = !chance(empty_percent);
      drive.sample_coil0 = drive.sample_valid ? coil0 : 14'(random32());
      drive.sample_coil1 = drive.sample_valid ? coil1 : 14'(random32());
      if (want_rst_n) drive_slot++;
      if (want_rst_n && drive_slot % DECIMATION == DECIMATION - 1) last_block_cycle = drive_cycle;
    end else begin
      drive.sample_valid = 1'(random32());
      drive.sample_coil0 = 14'(random32());
      drive.sample_coil1 = 14'(random32());
    end
    if (!want_rst_n) drive_slot = -1;
    slot_timer = (slot_timer + 1) % SLOT_CYCLES;

    // register bus: an explicit request, else background traffic
    drive.cfg_write = 1'b0;
    drive.cfg_read = 1'b0;
    if (request_write || request_read) begin
      drive.cfg_write = request_write;
      drive.cfg_read = request_read;
      drive.cfg_addr = request_address;
      drive.cfg_wdata = request_data;
    end else begin
      drive.cfg_wdata = random32();
      drive.cfg_addr = random_address();
      if (chance(write_percent)) drive.cfg_write = 1'b1;
      if (chance(read_percent)) drive.cfg_read = 1'b1;
    end
    request_write = 1'b0;
    request_read = 1'b0;
    drive_cycle++;
    -> drive_inputs;
  endtask

  task automatic run_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic run_decimations(int count);
    repeat (count * DECIMATION_CYCLES) next_cycle();
  endtask

  // the next driven cycle gets slot cycle k
  task automatic to_slot_cycle(int k);
    while (slot_timer != k) next_cycle();
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    next_cycle();
  endtask

  task automatic read_register(logic [5:0] address);
    request_read = 1'b1;
    request_address = address;
    next_cycle();
  endtask

  task automatic read_and_write(logic [5:0] address, logic [31:0] data);
    request_read = 1'b1;
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    next_cycle();
  endtask

  // stimulus values

  function automatic logic [15:0] random_reference_part();
    case (random_below(8))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'h0000;
      4: return 16'(random_below(64) - 32);
      default: return 16'(random32());
    endcase
  endfunction

  function automatic logic [15:0] random_amplitude();
    case (random_below(4))
      0: return 16'(random32()) >> random_below(16);
      1: return 16'hFFFF - 16'(random_below(256));
      default: return 16'(random32());
    endcase
  endfunction

  task automatic program_random();
    for (int t = 0; t < NUM_TONES; t++) begin
      write_register(ADDR_FTW + 6'(t), random32());
      write_register(ADDR_AMPLITUDE + 6'(t), random32() & 32'hFFFF_0000 | 32'(random_amplitude()));
      write_register(ADDR_REFERENCE + 6'(t), {random_reference_part(), random_reference_part()});
    end
  endtask

  task automatic release_datapath();
    to_slot_cycle(0);
    want_rst_n = 1'b1;
    next_cycle();
  endtask

  // datapath reset from the first cycle that starts with an output strobe
  task automatic reset_on_valid(int kind, int limit);
    reset_trigger = kind;
    reset_fired = 1'b0;
    for (int waited = 0; waited < limit && !reset_fired; waited++) next_cycle();
    if (!reset_fired) fail($sformatf("no %s strobe within %0d cycles", (kind == 1) ? "exc_valid" : "iq_valid", limit));
    reset_trigger = 0;
  endtask

  // tests

  task automatic test_random();
    for (int segment = 0; segment < 20; segment++) begin
      sample_mode = random_below(4);
      empty_percent = random_below(25);
      write_percent = 2 + random_below(6);
      read_percent = 10 + random_below(30);
      if (chance(50)) program_random();
      run_decimations(2);
    end
  endtask

  task automatic test_saturation();
    write_percent = 0;
    read_percent = 20;
    for (int segment = 0; segment < 14; segment++) begin
      logic [31:0] ftw = random32();
      int total = 60000 + random_below(16000);
      sample_mode = (segment % 2 == 0) ? 1 : 3;
      empty_percent = random_below(10);
      case (segment % 4)
        // aligned tones whose amplitudes add up near full scale, so that peaks land at the limits
        0, 1: begin
          int left = total;
          for (int t = 0; t < NUM_TONES; t++) begin
            int share = (t == NUM_TONES - 1) ? left : random_below(left + 1);
            if (share > 65535) share = 65535;
            left -= share;
            write_register(ADDR_FTW + 6'(t), chance(25) ? ftw >> 6 : ftw);
            write_register(ADDR_AMPLITUDE + 6'(t), 32'(share));
          end
        end
        2: begin
          for (int t = 0; t < NUM_TONES; t++) begin
            write_register(ADDR_FTW + 6'(t), random32());
            write_register(ADDR_AMPLITUDE + 6'(t), 32'(16'hFFFF - 16'(random_below(24000))));
          end
        end
        default: begin
          for (int t = 0; t < NUM_TONES; t++) begin
            write_register(ADDR_FTW + 6'(t), (t == 0) ? random32() >> random_below(12) : 32'h0);
            write_register(ADDR_AMPLITUDE + 6'(t), (t == 0) ? 32'h0000_FFFF : 32'(random_below(800)));
          end
        end
      endcase
      for (int t = 0; t < NUM_TONES; t++) begin
        logic [15:0] extreme_cos;
        logic [15:0] extreme_sin;
        extreme_cos = chance(50) ? 16'h8000 : 16'h7FFF;
        extreme_sin = chance(50) ? 16'h8000 : 16'h7FFF;
        if (chance(25)) extreme_sin = random_reference_part();
        write_register(ADDR_REFERENCE + 6'(t), {extreme_sin, extreme_cos});
      end
      run_decimations(2);
    end

    // long DC at full scale with the tones at rest, so that every integrator wraps at 42 bits
    for (int t = 0; t < NUM_TONES; t++) begin
      write_register(ADDR_FTW + 6'(t), (t % 2 == 0) ? 32'h0 : 32'h8000_0000);
      write_register(ADDR_AMPLITUDE + 6'(t), 32'h0000_FFFF);
    end
    sample_mode = 4;
    empty_percent = 0;
    run_decimations(4);
  endtask

  task automatic test_resets();
    write_percent = 3;
    read_percent = 20;
    empty_percent = 10;
    sample_mode = 0;
    for (int round = 0; round < 6; round++) begin
      program_random();
      run_decimations(1);
      run_cycles(random_below(DECIMATION_CYCLES));

      // datapath reset in mid-traffic: at an excitation strobe, inside a decimation's words, or anywhere
      case (round % 3)
        0: reset_on_valid(1, 20);
        1: begin
          run_decimations(1);
          reset_on_valid(2, DECIMATION_CYCLES + 200);
        end
        default: begin
          want_rst_n = 1'b0;
          datapath_resets++;
          next_cycle();
        end
      endcase

      // registers written while the datapath is held
      run_cycles(random_below(3));
      if (chance(70)) write_register(ADDR_FTW + 6'(random_below(NUM_TONES)), random32());
      run_cycles(random_below(20));

      // release with a slot and a write in the first cycle out of reset, or at any slot cycle
      if (round % 2 == 0) begin
        to_slot_cycle(0);
        want_rst_n = 1'b1;
        write_register(ADDR_FTW + 6'(random_below(NUM_TONES)), random32());
      end else begin
        to_slot_cycle(random_below(SLOT_CYCLES));
        want_rst_n = 1'b1;
        next_cycle();
      end
      run_decimations(2);

      // register bank reset alone: the datapath keeps its phases and filters
      run_cycles(random_below(DECIMATION_CYCLES));
      want_cfg_rst_n = 1'b0;
      register_resets++;
      run_cycles(1 + random_below(3));
      write_register(ADDR_AMPLITUDE + 6'(random_below(NUM_TONES)), random32());
      to_slot_cycle(random_below(SLOT_CYCLES));
      want_cfg_rst_n = 1'b1;
      write_register(ADDR_FTW + 6'(random_below(NUM_TONES)), random32());
      read_register(ADDR_REFERENCE);
      for (int a = 0; a < 13; a++) read_register(6'(a));
      program_random();
      run_decimations(1);
    end

    // single-cycle datapath reset, and both resets together
    to_slot_cycle(3);
    want_rst_n = 1'b0;
    next_cycle();
    want_rst_n = 1'b1;
    datapath_resets++;
    run_decimations(1);
    to_slot_cycle(4);
    want_rst_n = 1'b0;
    want_cfg_rst_n = 1'b0;
    datapath_resets++;
    register_resets++;
    run_cycles(5);
    want_cfg_rst_n = 1'b1;
    program_random();
    release_datapath();
    run_decimations(2);
  endtask

  task automatic test_registers();
    write_percent = 0;
    read_percent = 0;
    empty_percent = 5;
    sample_mode = 0;

    // each address written and read back
    for (int a = 0; a < 64; a++) begin
      logic [31:0] data = random32();
      write_register(6'(a), data);
      read_register(6'(a));
      read_and_write(6'(a), ~data);
      read_register(6'(a));
    end
    run_decimations(1);

    // reads and writes to one address in one cycle
    for (int k = 0; k < 40; k++) read_and_write(random_address(), random32());

    // each read point from both sides: a write in the cycle before it counts, one in its cycle does not
    program_random();
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < NUM_TONES; t++) begin
        for (int side = 0; side < 2; side++) begin
          to_slot_cycle(1 + t - 1 + side);
          write_register(ADDR_FTW + 6'(t), random32());
          to_slot_cycle(2 + t - 1 + side);
          write_register(ADDR_AMPLITUDE + 6'(t), 32'(random_amplitude()));
          run_cycles(6 * random_below(3));
        end
      end
      for (int t = 0; t < NUM_TONES; t++) begin
        for (int side = 0; side < 2; side++) begin
          longint target;
          while (last_block_cycle < 0 ||
                 drive_cycle > last_block_cycle + REFERENCE_OFFSET + REFERENCE_STEP * t - 1 + side) next_cycle();
          target = last_block_cycle + REFERENCE_OFFSET + REFERENCE_STEP * t - 1 + side;
          while (drive_cycle < target) next_cycle();
          write_register(ADDR_REFERENCE + 6'(t), {random_reference_part(), random_reference_part()});
          run_cycles(random_below(20));
        end
      end
    end

    // background traffic over the whole map, including a datapath reset that leaves the registers alone
    write_percent = 10;
    read_percent = 50;
    run_decimations(2);
    want_rst_n = 1'b0;
    datapath_resets++;
    run_cycles(30);
    for (int a = 0; a < 13; a++) read_register(6'(a));
    release_datapath();
    run_decimations(2);

    // register bank reset: reset values come back
    write_percent = 0;
    read_percent = 0;
    want_cfg_rst_n = 1'b0;
    register_resets++;
    run_cycles(4);
    write_register(ADDR_FTW, 32'hFFFF_FFFF);
    want_cfg_rst_n = 1'b1;
    for (int a = 0; a < 64; a++) read_register(6'(a));
    run_decimations(1);
  endtask

  // top

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    for (int k = 0; k < 8; k++) void'(random32());
    for (int k = 0; k < NUM_STREAMS; k++) filters[k] = new();
    reset_registers();
    clear_datapath();
    clock_on = 1'b1;

    // both resets held with slots running; outputs are judged once reset has had an edge to act
    run_cycles(3);
    checks_on = 1'b1;
    run_cycles(5);
    want_cfg_rst_n = 1'b1;
    for (int a = 0; a < 64; a++) read_register(6'(a));
    program_random();
    release_datapath();

    case (test_name)
      "random": test_random();
      "saturation": test_saturation();
      "resets": test_resets();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // let the last decimation drain
    write_percent = 0;
    read_percent = 0;
    run_decimations(1);
    run_cycles(200);

    $display("test %s seed %0d: %0d cycles, %0d excitation words (%0d saturated high, %0d low, %0d near a limit)",
             test_name, seed, cycle, exc_checked, saturated_high, saturated_low, near_limit);
    $display("%0d IQ words in %0d decimations, %0d dropped by reset, %0d read data cycles, %0d datapath and %0d register resets",
             iq_checked, decimations_done, decimations_dropped, rdata_checked, datapath_resets, register_resets);
    if (exc_checked == 0 || iq_checked == 0 || rdata_checked == 0) fail("a check never ran");
    if (test_name == "saturation" && (saturated_high == 0 || saturated_low == 0 || near_limit == 0)) begin
      fail("saturation was not reached on both sides");
    end
    if (errors != 0) stop_failed($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule

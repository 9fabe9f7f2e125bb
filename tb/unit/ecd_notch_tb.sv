`timescale 1ps / 1ps

module ecd_notch_tb;

  import ecd_pkg::*;

  localparam int CLK_HALF = 4255;
  localparam longint WATCHDOG_PS = 64'd2_000_000_000;
  localparam int MESSAGE_LIMIT = 40;
  localparam int BIN_SPACING = 200;
  localparam int BIN_TIMEOUT = 190;
  localparam int DROP_TIMEOUT = 20;
  localparam int CLEAR_TIMEOUT = 20000;
  localparam int FIRST_BIN = 100;
  localparam int BINS_PER_TURN = 5;
  localparam int DEFECT_BIN = 102;

  logic clk = 0;
  logic dp_rst_n = 1;
  logic result_valid = 0;
  logic [BIN_BITS-1:0] result_bin = '0;
  logic [15:0] result_revolution = '0;
  logic [NUM_STREAMS-1:0][IQ_BITS-1:0] result_data = '0;
  logic [3:0] update_shift = 4'd4;
  logic [3:0] output_shift = 4'd8;
  logic notch_enable = 1;
  logic ref_valid = 0;
  logic clear_request = 0;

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

  always #(CLK_HALF) clk = ~clk;

  ecd_notch dut (.*);

  // background memories with the kit's functional model
  for (genvar m = 0; m < NUM_BACKGROUND_RAMS; m++) begin : gen_background
    ecd_sram_512x64 u_ram (
      .clk(clk),
      .rst_n(dp_rst_n),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .enable(bg_enable[m]),
      .write(bg_write[m]),
      .address(bg_address[m]),
      .write_data(bg_write_data[m]),
      .read_data(bg_read_data[m])
    );
  end

  `define ECD_BACKGROUND_WORD(m, address) gen_background[m].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]

  function automatic logic [63:0] peek_background(input int memory, input int address);
    case (memory)
      0: return `ECD_BACKGROUND_WORD(0, address);
      1: return `ECD_BACKGROUND_WORD(1, address);
      2: return `ECD_BACKGROUND_WORD(2, address);
      3: return `ECD_BACKGROUND_WORD(3, address);
      4: return `ECD_BACKGROUND_WORD(4, address);
      5: return `ECD_BACKGROUND_WORD(5, address);
      6: return `ECD_BACKGROUND_WORD(6, address);
      default: return `ECD_BACKGROUND_WORD(7, address);
    endcase
  endfunction

  task automatic poke_background(input int memory, input int address, input logic [63:0] word);
    case (memory)
      0: `ECD_BACKGROUND_WORD(0, address) = word;
      1: `ECD_BACKGROUND_WORD(1, address) = word;
      2: `ECD_BACKGROUND_WORD(2, address) = word;
      3: `ECD_BACKGROUND_WORD(3, address) = word;
      4: `ECD_BACKGROUND_WORD(4, address) = word;
      5: `ECD_BACKGROUND_WORD(5, address) = word;
      6: `ECD_BACKGROUND_WORD(6, address) = word;
      default: `ECD_BACKGROUND_WORD(7, address) = word;
    endcase
  endtask

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
      $error("ecd_notch_tb failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog: the sequence did not finish");
    finish_bench();
  end

  // reference of the notch arithmetic
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  logic signed [31:0] model_background[NUM_BACKGROUND_RAMS][NUM_BINS][2];

  typedef struct {
    logic [BIN_BITS-1:0] bin;
    logic [15:0] revolution;
    logic [3:0] flags;
    logic [NUM_TONES-1:0][RAM_DATA_BITS-1:0] grid;
    longint sent;
  } bin_result_t;

  bin_result_t expected_grid[$];
  bin_result_t expected_done[$];
  longint expected_drops[$];
  longint cycle = 0;
  int bins_checked = 0;
  int drops_seen = 0;

  // residuals of one bin, and the background update when the notch is on
  function automatic bin_result_t process_bin(input int bin, input int revolution);
    bin_result_t result;
    longint residual;
    logic signed [31:0] residual_word;
    logic signed [31:0] scaled;
    logic signed [31:0] step;
    longint output_word;
    logic signed [31:0] value;
    logic signed [31:0] background;
    result.bin = BIN_BITS'(bin);
    result.revolution = 16'(revolution);
    result.flags = {2'b00, notch_enable, ref_valid};
    result.grid = '0;
    for (int tone = 0; tone < NUM_TONES; tone++) begin
      for (int coil = 0; coil < NUM_COILS; coil++) begin
        for (int quadrature = 0; quadrature < 2; quadrature++) begin
          value = result_data[4 * tone + 2 * coil + quadrature];
          background = model_background[2 * tone + coil][bin][quadrature];
          residual = saturate(longint'(value) - longint'(background), 32);
          residual_word = 32'(residual);
          scaled = residual_word >>> output_shift;
          output_word = saturate(longint'(scaled), 16);
          result.grid[tone][32 * coil + 16 * quadrature +: 16] = 16'(output_word);
          if (notch_enable) begin
            step = residual_word >>> update_shift;
            model_background[2 * tone + coil][bin][quadrature] = 32'(saturate(longint'(background) + longint'(step), 32));
          end
        end
      end
    end
    return result;
  endfunction

  // stimulus values: a background per stream and bin, a defect in one bin
  function automatic logic [31:0] stream_value(input int stream, input int bin, input int revolution);
    logic [31:0] value;
    logic [31:0] seed;
    if (stream == 2) return (revolution < 3) ? 32'h7FFF_FFFF : 32'h8000_0000;
    if (stream == 5) return 32'h8000_0000;
    seed = 32'(stream) * 32'h9E37_79B9 + 32'h1234_5678;
    value = {seed[31], seed[31:1]} + 32'(bin - FIRST_BIN) * 32'd1_000_003;
    if (bin == DEFECT_BIN && (revolution == 2 || revolution == 3)) value += 32'(stream + 1) * 32'h0010_0000;
    return value;
  endfunction

  // unit outputs against the reference
  logic [NUM_BACKGROUND_RAMS-1:0][NUM_BINS-1:0] cleared;
  longint first_read[NUM_BACKGROUND_RAMS];
  longint grid_cycle = -1;

  always @(posedge clk) begin
    #1;
    cycle++;

    // clear sweep coverage, zero writes only
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
      if (bg_enable[m] && bg_write[m] && bg_write_data[m] == '0) cleared[m][bg_address[m]] = 1'b1;
      if (bg_enable[m] && !bg_write[m] && first_read[m] < 0) first_read[m] = cycle;
    end

    if (grid_write) begin
      if (expected_grid.size() == 0) begin
        fail($sformatf("output grid write for bin %0d that was not expected", grid_address));
      end else begin
        bin_result_t expected;
        expected = expected_grid.pop_front();
        if (grid_address != expected.bin) fail($sformatf("output grid write at bin %0d, expected bin %0d", grid_address, expected.bin));
        for (int tone = 0; tone < NUM_TONES; tone++) begin
          if (grid_write_data[tone] != expected.grid[tone]) begin
            fail($sformatf("bin %0d tone %0d: output grid word %h, expected %h", expected.bin, tone, grid_write_data[tone], expected.grid[tone]));
          end
        end
        grid_cycle = cycle;
      end
    end

    if (bin_done) begin
      if (expected_done.size() == 0) begin
        fail($sformatf("bin_done for bin %0d that was not expected", bin_done_index));
      end else begin
        bin_result_t expected;
        expected = expected_done.pop_front();
        if (bin_done_index != expected.bin) fail($sformatf("bin_done for bin %0d, expected bin %0d", bin_done_index, expected.bin));
        if (bin_done_revolution != expected.revolution) fail($sformatf("bin %0d: revolution %0d, expected %0d", expected.bin, bin_done_revolution, expected.revolution));
        if (bin_done_flags != expected.flags) fail($sformatf("bin %0d: flags %b, expected %b", expected.bin, bin_done_flags, expected.flags));
        if (grid_cycle < expected.sent) fail($sformatf("bin_done for bin %0d before its output grid write", expected.bin));
        for (int m = 1; m < NUM_BACKGROUND_RAMS; m++) begin
          if (first_read[m] < first_read[m - 1]) fail($sformatf("bin %0d: background %0d read before background %0d", expected.bin, m, m - 1));
        end
        bins_checked++;
      end
    end

    if (clear_drop) begin
      drops_seen++;
      if (expected_drops.size() == 0) fail("clear_drop without a bin during a clear");
      else void'(expected_drops.pop_front());
    end

    if (expected_grid.size() > 0 && cycle - expected_grid[0].sent > longint'(BIN_TIMEOUT)) begin
      fail($sformatf("no output grid write for bin %0d", expected_grid[0].bin));
      void'(expected_grid.pop_front());
    end
    if (expected_done.size() > 0 && cycle - expected_done[0].sent > longint'(BIN_TIMEOUT)) begin
      fail($sformatf("no bin_done for bin %0d", expected_done[0].bin));
      void'(expected_done.pop_front());
    end
    if (expected_drops.size() > 0 && cycle - expected_drops[0] > longint'(DROP_TIMEOUT)) begin
      fail("no clear_drop for a bin sent during a clear");
      void'(expected_drops.pop_front());
    end
  end

  // stimulus helpers
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_bin(input int bin, input int revolution);
    bin_result_t expected;
    @(negedge clk);
    for (int stream = 0; stream < NUM_STREAMS; stream++) result_data[stream] = stream_value(stream, bin, revolution);
    result_bin = BIN_BITS'(bin);
    result_revolution = 16'(revolution);
    result_valid = 1;
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) first_read[m] = -1;
    if (clear_busy) begin
      expected_drops.push_back(cycle);
    end else begin
      expected = process_bin(bin, revolution);
      expected.sent = cycle;
      expected_grid.push_back(expected);
      expected_done.push_back(expected);
    end
    @(negedge clk);
    result_valid = 0;
  endtask

  task automatic request_clear();
    @(negedge clk);
    clear_request = 1;
    @(negedge clk);
    clear_request = 0;
  endtask

  task automatic wait_clear_done(input string label);
    int waited;
    waited = 0;
    while (!clear_busy && waited < BIN_TIMEOUT) begin
      wait_cycles(1);
      waited++;
    end
    if (!clear_busy) fail($sformatf("%s: clear_busy never rose", label));
    waited = 0;
    while (clear_busy && waited < CLEAR_TIMEOUT) begin
      wait_cycles(1);
      waited++;
    end
    if (clear_busy) fail($sformatf("%s: the clear did not finish", label));
    wait_cycles(2);
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        model_background[m][bin][0] = '0;
        model_background[m][bin][1] = '0;
      end
    end
  endtask

  task automatic check_cleared(input string label);
    int missing;
    missing = 0;
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        if (!cleared[m][bin]) missing++;
      end
    end
    if (missing > 0) fail($sformatf("%s: %0d background words not written by the sweep", label, missing));
  endtask

  task automatic check_background(input string label);
    int wrong;
    logic [63:0] word;
    wrong = 0;
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) begin
        word = peek_background(m, bin);
        if (word !== {model_background[m][bin][1], model_background[m][bin][0]}) begin
          wrong++;
          if (wrong <= 4) fail($sformatf("%s: background %0d bin %0d holds %h, expected %h", label, m, bin, word, {model_background[m][bin][1], model_background[m][bin][0]}));
        end
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d background words wrong in all", label, wrong));
  endtask

  task automatic check_drained(input string label);
    wait_cycles(BIN_TIMEOUT + 10);
    if (expected_grid.size() != 0 || expected_done.size() != 0 || expected_drops.size() != 0) begin
      fail($sformatf("%s: results still outstanding", label));
    end
  endtask

  task automatic run_turn(input int revolution);
    for (int i = 0; i < BINS_PER_TURN; i++) begin
      send_bin(FIRST_BIN + i, revolution);
      wait_cycles(BIN_SPACING);
    end
  endtask

  // the residual of a bin with a constant input never grows while the notch learns it
  longint previous_distance[NUM_BACKGROUND_RAMS][BINS_PER_TURN][2];

  task automatic check_convergence(input int revolution);
    longint distance;
    logic [63:0] word;
    logic signed [31:0] background;
    for (int i = 0; i < BINS_PER_TURN; i++) begin
      for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
        word = peek_background(m, FIRST_BIN + i);
        for (int quadrature = 0; quadrature < 2; quadrature++) begin
          background = word[32 * quadrature +: 32];
          distance = longint'($signed(stream_value(2 * m + quadrature, FIRST_BIN + i, revolution))) - longint'(background);
          if (distance < 0) distance = -distance;
          if (revolution > 0 && FIRST_BIN + i != DEFECT_BIN && 2 * m + quadrature != 2 && distance > previous_distance[m][i][quadrature]) begin
            fail($sformatf("turn %0d bin %0d stream %0d: background moved away from the input", revolution, FIRST_BIN + i, 2 * m + quadrature));
          end
          previous_distance[m][i][quadrature] = distance;
        end
      end
    end
  endtask

  initial begin
    #1;
    dp_rst_n = 0;
    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
      for (int bin = 0; bin < NUM_BINS; bin++) poke_background(m, bin, {32'(m), 23'd0, 9'(bin)} ^ 64'hA5A5_5A5A_0F0F_F0F0);
    end
    wait_cycles(4);
    dp_rst_n = 1;
    wait_cycles(4);

    // first clear after the reset
    cleared = '0;
    request_clear();
    wait_clear_done("first clear");
    check_cleared("first clear");
    check_background("first clear");

    // six turns, the learning rate and output scale change at turn 3
    for (int revolution = 0; revolution < 6; revolution++) begin
      ref_valid = (revolution > 0);
      update_shift = (revolution < 3) ? 4'd2 : 4'd1;
      output_shift = (revolution < 3) ? 4'd4 : 4'd12;
      run_turn(revolution);
      check_drained($sformatf("turn %0d", revolution));
      check_background($sformatf("turn %0d", revolution));
      check_convergence(revolution);
    end

    // notch off: residuals still leave, the background stays
    notch_enable = 0;
    update_shift = 4'd3;
    output_shift = 4'd0;
    run_turn(6);
    check_drained("notch off");
    check_background("notch off");
    notch_enable = 1;
    output_shift = 4'd6;

    // clear between bins, and a bin during the clear is dropped
    send_bin(FIRST_BIN, 7);
    wait_cycles(BIN_SPACING);
    send_bin(FIRST_BIN + 1, 7);
    wait_cycles(BIN_SPACING);
    cleared = '0;
    request_clear();
    wait_cycles(20);
    send_bin(FIRST_BIN + 2, 7);
    wait_clear_done("clear in a turn");
    check_cleared("clear in a turn");
    if (drops_seen != 1) fail($sformatf("%0d clear drops after one bin during a clear", drops_seen));
    send_bin(FIRST_BIN + 3, 7);
    wait_cycles(BIN_SPACING);
    send_bin(FIRST_BIN + 4, 7);
    check_drained("after the clear in a turn");
    check_background("after the clear in a turn");

    // clear requested while a bin is worked on
    send_bin(FIRST_BIN, 8);
    wait_cycles(2);
    cleared = '0;
    request_clear();
    wait_clear_done("clear during a bin");
    check_drained("clear during a bin");
    check_cleared("clear during a bin");
    check_background("clear during a bin");

    // a second request in mid-sweep restarts it at bin 0
    run_turn(9);
    check_drained("turn 9");
    request_clear();
    wait_cycles(300);
    if (!clear_busy) fail("clear finished within 300 cycles, the restart test needs a longer sweep");
    cleared = '0;
    request_clear();
    wait_clear_done("restarted clear");
    check_cleared("restarted clear");
    check_background("restarted clear");

    // one more turn from an empty background
    run_turn(10);
    check_drained("turn 10");
    check_background("turn 10");

    $display("%0d bins checked, %0d dropped during a clear", bins_checked, drops_seen);
    finish_bench();
  end

endmodule

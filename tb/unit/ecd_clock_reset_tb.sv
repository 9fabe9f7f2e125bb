`timescale 1ps / 1ps

// verilator lint_off ZERODLY
module ecd_clock_reset_tb;

  localparam int CLK_HALF = 4255;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int ADC_HALF = 12755;
  localparam int SPI_HALF = 40000;
  localparam int SCAN_HALF = 20000;
  localparam longint WATCHDOG_PS = 400_000_000;
  localparam int MESSAGE_LIMIT = 40;
  // the register bits change this long after their clock edge, like the register file's outputs
  localparam int CLOCK_TO_OUTPUT = 102;

  logic clk = 0;
  logic rst_n = 1;
  logic adc_dclk = 0;
  logic spi_sclk = 0;
  logic test_mode = 0;
  logic dp_reset_bit = 0;
  logic adc_reset_bit = 0;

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

  ecd_clock_reset dut (.*);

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
      $error("ecd_clock_reset_tb failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog: the sequence did not finish");
    finish_bench();
  end

  // clock sources
  // Clock edges fall on multiples of 5 ps and asynchronous inputs on 2 mod 5 ps. The event checks run
  // 1 ps after a change, so no check races a stimulus.

  int clk_half = CLK_HALF;
  int adc_half = ADC_HALF;
  bit clk_run = 1;
  bit adc_run = 1;
  bit spi_run = 1;

  initial forever begin
    #(clk_half);
    if (clk_run) clk = ~clk;
  end

  initial begin
    #1000;
    forever begin
      #(adc_half);
      if (adc_run) adc_dclk = ~adc_dclk;
    end
  end

  initial begin
    #3000;
    forever begin
      #(SPI_HALF);
      if (spi_run) spi_sclk = ~spi_sclk;
    end
  end

  task automatic core_edge();
    @(posedge clk);
    #(CLOCK_TO_OUTPUT);
  endtask

  task automatic async_wait(input longint delay_ps);
    longint target;
    target = $time + delay_ps;
    target = target - (target % 5) + 2;
    if (target <= $time) target += 5;
    #(target - $time);
  endtask

  // edge counters

  longint clk_rises = 0;
  longint adc_rises = 0;
  longint smp_rises = 0;
  longint out_rises = 0;
  longint last_clk_rise = -1;
  longint last_adc_rise = -1;
  longint last_adc_rst_rise = -1;

  always @(posedge clk) begin
    clk_rises++;
    last_clk_rise = $time;
  end

  always @(posedge adc_dclk) begin
    adc_rises++;
    last_adc_rise = $time;
  end

  always @(posedge smp_div_clk) smp_rises++;
  always @(posedge out_div_clk) out_rises++;
  always @(posedge adc_rst_n) last_adc_rst_rise = $time;

  // functional monitor, sampled mid-cycle

  bit functional = 0;
  bit have_previous = 0;
  logic [2:0] previous_slot;
  bit have_slot = 0;
  logic previous_dp_rst_n;
  logic previous_out_div_clk;
  bit out_locked = 0;
  int out_phase = 0;
  int cycles_since_core_release = 0;
  int dp_release_pulses = 0;

  always @(negedge clk) begin
    if (functional && !test_mode) begin
      if (have_previous) begin
        if (dp_release !== (dp_rst_n && !previous_dp_rst_n))
          fail($sformatf("dp_release = %b with dp_rst_n %b -> %b", dp_release, previous_dp_rst_n, dp_rst_n));
      end
      if (dp_release === 1'b1) dp_release_pulses++;

      if (!rst_n) begin
        if (smp_div_clk !== 1'b0) fail("smp_div_clk is not low during the chip reset");
        if (out_div_clk !== 1'b0) fail("out_div_clk is not low during the chip reset");
      end

      if (core_rst_n === 1'b1) begin
        cycles_since_core_release++;
        if (slot_cycle > 3'd5) fail($sformatf("slot_cycle = %0d", slot_cycle));
        if (have_slot && slot_cycle !== (previous_slot == 3'd5 ? 3'd0 : previous_slot + 3'd1))
          fail($sformatf("slot_cycle %0d follows %0d", slot_cycle, previous_slot));
        if (sample_slot !== (slot_cycle == 3'd0))
          fail($sformatf("sample_slot = %b in slot cycle %0d", sample_slot, slot_cycle));
        if (smp_div_clk !== (slot_cycle <= 3'd2))
          fail($sformatf("smp_div_clk = %b in slot cycle %0d", smp_div_clk, slot_cycle));

        if (!out_locked) begin
          if (out_strobe === 1'b1) begin
            out_locked = 1;
            out_phase = 1;
            if (cycles_since_core_release > 1 && previous_out_div_clk !== 1'b1)
              fail("out_strobe is not in the second high cycle of out_div_clk");
          end else if (cycles_since_core_release > 4) begin
            fail("no out_strobe within 4 cycles of the core reset release");
            out_locked = 1;
            out_phase = 1;
          end
        end else begin
          out_phase = (out_phase + 1) % 4;
        end
        if (out_locked) begin
          if (out_strobe !== (out_phase == 1))
            fail($sformatf("out_strobe = %b in output cycle %0d", out_strobe, out_phase));
          if (out_div_clk !== (out_phase < 2))
            fail($sformatf("out_div_clk = %b in output cycle %0d", out_div_clk, out_phase));
        end
        previous_slot = slot_cycle;
        have_slot = 1;
      end else begin
        out_locked = 0;
        cycles_since_core_release = 0;
        have_slot = 0;
      end
      have_previous = 1;
    end else begin
      have_previous = 0;
      out_locked = 0;
      cycles_since_core_release = 0;
      have_slot = 0;
    end
    previous_dp_rst_n = dp_rst_n;
    previous_out_div_clk = out_div_clk;
  end

  // divided clock edges and pulse widths

  longint smp_rise_time = -1;
  longint smp_fall_time = -1;
  longint out_rise_time = -1;
  longint out_fall_time = -1;
  bit reset_in_smp_high = 0;
  bit reset_in_out_high = 0;

  always @(negedge rst_n) begin
    reset_in_smp_high = 1;
    reset_in_out_high = 1;
  end

  always @(posedge smp_div_clk or negedge smp_div_clk) begin
    if (functional && !test_mode && rst_n) begin
      if (!(clk === 1'b1 && last_clk_rise == $time))
        fail($sformatf("smp_div_clk changed to %b away from a rising edge of clk", smp_div_clk));
      if (smp_div_clk) begin
        if (smp_fall_time >= 0 && $time - smp_fall_time < 3 * CLK_PERIOD)
          fail($sformatf("smp_div_clk low for only %0d ps", $time - smp_fall_time));
        smp_rise_time = $time;
        reset_in_smp_high = 0;
      end else begin
        if (smp_rise_time >= 0 && !reset_in_smp_high && $time - smp_rise_time != 3 * CLK_PERIOD)
          fail($sformatf("smp_div_clk high for %0d ps, not 3 cycles", $time - smp_rise_time));
        smp_fall_time = $time;
      end
    end else begin
      smp_rise_time = -1;
      smp_fall_time = -1;
    end
  end

  always @(posedge out_div_clk or negedge out_div_clk) begin
    if (functional && !test_mode && rst_n) begin
      if (!(clk === 1'b1 && last_clk_rise == $time))
        fail($sformatf("out_div_clk changed to %b away from a rising edge of clk", out_div_clk));
      if (out_div_clk) begin
        if (out_fall_time >= 0 && $time - out_fall_time < 2 * CLK_PERIOD)
          fail($sformatf("out_div_clk low for only %0d ps", $time - out_fall_time));
        out_rise_time = $time;
        reset_in_out_high = 0;
      end else begin
        if (out_rise_time >= 0 && !reset_in_out_high && $time - out_rise_time != 2 * CLK_PERIOD)
          fail($sformatf("out_div_clk high for %0d ps, not 2 cycles", $time - out_rise_time));
        out_fall_time = $time;
      end
    end else begin
      out_rise_time = -1;
      out_fall_time = -1;
    end
  end

  // clock muxes

  longint test_mode_change = 0;
  initial forever begin
    @(test_mode);
    test_mode_change = $time;
  end

  task automatic check_clock_outputs();
    if ($time == test_mode_change) return;
    if (test_mode === 1'b1) begin
      if (smp_div_clk !== clk) fail($sformatf("test mode: smp_div_clk = %b, clk = %b", smp_div_clk, clk));
      if (out_div_clk !== clk) fail($sformatf("test mode: out_div_clk = %b, clk = %b", out_div_clk, clk));
      if (adc_clk !== clk) fail($sformatf("test mode: adc_clk = %b, clk = %b", adc_clk, clk));
      if (spi_clk !== clk) fail($sformatf("test mode: spi_clk = %b, clk = %b", spi_clk, clk));
    end else begin
      if (adc_clk !== adc_dclk) fail($sformatf("adc_clk = %b, adc_dclk = %b", adc_clk, adc_dclk));
      if (spi_clk !== spi_sclk) fail($sformatf("spi_clk = %b, spi_sclk = %b", spi_clk, spi_sclk));
    end
  endtask

  initial forever begin
    @(clk, adc_dclk, spi_sclk, test_mode, smp_div_clk, out_div_clk, adc_clk, spi_clk);
    fork
      begin
        #1;
        check_clock_outputs();
      end
    join_none
  end

  // test-mode reset bypass

  int test_mode_reset_checks = 0;

  task automatic check_test_mode_resets();
    if ($time == test_mode_change || test_mode !== 1'b1) return;
    test_mode_reset_checks++;
    if (core_rst_n !== rst_n) fail($sformatf("test mode: core_rst_n = %b, rst_n = %b", core_rst_n, rst_n));
    if (dp_rst_n !== rst_n) fail($sformatf("test mode: dp_rst_n = %b, rst_n = %b", dp_rst_n, rst_n));
    if (adc_rst_n !== rst_n) fail($sformatf("test mode: adc_rst_n = %b, rst_n = %b", adc_rst_n, rst_n));
    if (adc_core_rst_n !== rst_n)
      fail($sformatf("test mode: adc_core_rst_n = %b, rst_n = %b", adc_core_rst_n, rst_n));
    if (smp_rst_n !== rst_n) fail($sformatf("test mode: smp_rst_n = %b, rst_n = %b", smp_rst_n, rst_n));
    if (out_rst_n !== rst_n) fail($sformatf("test mode: out_rst_n = %b, rst_n = %b", out_rst_n, rst_n));
  endtask

  initial forever begin
    @(rst_n, test_mode, dp_reset_bit, adc_reset_bit, clk, adc_dclk, spi_sclk, core_rst_n, dp_rst_n, adc_rst_n,
      adc_core_rst_n, smp_rst_n, out_rst_n);
    fork
      begin
        #1;
        check_test_mode_resets();
      end
    join_none
  end

  // reset checks used by the sequence

  // expected levels are 0 or 1, and ANY where the specification leaves the level open
  localparam int ANY = -1;

  task automatic expect_level(input string where, input string name, input logic value, input int expected);
    if (expected != ANY && value !== 1'(expected))
      fail($sformatf("%s: %s = %b, expected %0d", where, name, value, expected));
  endtask

  task automatic expect_resets(input string where, input int core, input int dp, input int adc,
                               input int adc_core, input int smp, input int out);
    expect_level(where, "core_rst_n", core_rst_n, core);
    expect_level(where, "dp_rst_n", dp_rst_n, dp);
    expect_level(where, "adc_rst_n", adc_rst_n, adc);
    expect_level(where, "adc_core_rst_n", adc_core_rst_n, adc_core);
    expect_level(where, "smp_rst_n", smp_rst_n, smp);
    expect_level(where, "out_rst_n", out_rst_n, out);
  endtask

  // a reset output that must hold its level for a whole window
  task automatic hold_resets(input string where, input int cycles, input int core, input int dp,
                             input int adc, input int adc_core, input int smp, input int out);
    repeat (cycles) begin
      @(negedge clk);
      expect_resets(where, core, dp, adc, adc_core, smp, out);
    end
  endtask

  // chip reset release, each domain on its own second edge
  task automatic release_chip_reset(input bit clocks_stopped = 0);
    longint clk0, adc0, smp0, out0, pad_release;
    int core_at, dp_at, adc_core_at, smp_at, out_at, adc_edges;
    async_wait(3000);
    rst_n = 1;
    pad_release = $time;
    clk0 = clk_rises;
    adc0 = adc_rises;
    smp0 = smp_rises;
    out0 = out_rises;
    if (clocks_stopped) begin
      async_wait(40000);
      expect_resets("pad released, clocks stopped", 0, 0, 0, 0, 0, 0);
      if (smp_div_clk !== 1'b0 || out_div_clk !== 1'b0) fail("divided clocks not low with clocks stopped");
      functional = 1;
      clk_run = 1;
      adc_run = 1;
      spi_run = 1;
    end
    core_at = -1;
    dp_at = -1;
    adc_core_at = -1;
    smp_at = -1;
    out_at = -1;
    adc_edges = -1;
    fork
      begin
        repeat (60) begin
          @(negedge clk);
          if (core_at < 0 && core_rst_n === 1'b1) core_at = int'(clk_rises - clk0);
          if (dp_at < 0 && dp_rst_n === 1'b1) dp_at = int'(clk_rises - clk0);
          if (adc_core_at < 0 && adc_core_rst_n === 1'b1) adc_core_at = int'(clk_rises - clk0);
          if (smp_at < 0 && smp_rst_n === 1'b1) begin
            smp_at = int'(smp_rises - smp0);
            if (slot_cycle !== 3'd0) fail($sformatf("smp_rst_n released in slot cycle %0d", slot_cycle));
          end
          if (out_at < 0 && out_rst_n === 1'b1) begin
            out_at = int'(out_rises - out0);
            if (!(out_div_clk === 1'b1 && out_strobe === 1'b0))
              fail("out_rst_n not released on a rising edge of out_div_clk");
          end
        end
      end
      begin
        repeat (12) begin
          @(negedge adc_dclk);
          if (adc_edges < 0 && adc_rst_n === 1'b1) begin
            adc_edges = int'(adc_rises - adc0);
            if (last_adc_rst_rise != last_adc_rise)
              fail("adc_rst_n released away from a rising edge of adc_clk");
          end
        end
      end
    join
    if (core_at != 2) fail($sformatf("core_rst_n released after %0d clk edges, not 2", core_at));
    if (dp_at < core_at || dp_at > core_at + 2)
      fail($sformatf("dp_rst_n released after %0d clk edges, core_rst_n after %0d", dp_at, core_at));
    if (adc_core_at < core_at || adc_core_at > core_at + 2)
      fail($sformatf("adc_core_rst_n released after %0d clk edges, core_rst_n after %0d", adc_core_at, core_at));
    if (adc_edges != 2)
      fail($sformatf("adc_rst_n released at %0d ps on adc_clk edge %0d after rst_n rose at %0d ps, not on edge 2",
                     last_adc_rst_rise, adc_edges, pad_release));
    if (smp_at != 2) fail($sformatf("smp_rst_n released after %0d smp_div_clk edges, not 2", smp_at));
    if (out_at != 2) fail($sformatf("out_rst_n released after %0d out_div_clk edges, not 2", out_at));
  endtask

  task automatic assert_chip_reset(input string where);
    async_wait(5000);
    rst_n = 0;
    dp_reset_bit = 0;
    adc_reset_bit = 0;
    #2;
    expect_resets({where, ", asserted"}, 0, 0, 0, 0, 0, 0);
  endtask

  // divided clocks and strobes counted over a window in which the counters must run on
  task automatic count_running(input string where, input int cycles);
    longint smp0, out0;
    int slots, smp_edges, out_edges;
    smp0 = smp_rises;
    out0 = out_rises;
    slots = 0;
    repeat (cycles) begin
      @(negedge clk);
      if (sample_slot === 1'b1) slots++;
    end
    smp_edges = int'(smp_rises - smp0);
    out_edges = int'(out_rises - out0);
    if (smp_edges < cycles / 6 || smp_edges > cycles / 6 + 1)
      fail($sformatf("%s: %0d smp_div_clk edges in %0d cycles", where, smp_edges, cycles));
    if (out_edges < cycles / 4 || out_edges > cycles / 4 + 1)
      fail($sformatf("%s: %0d out_div_clk edges in %0d cycles", where, out_edges, cycles));
    if (slots < cycles / 6 || slots > cycles / 6 + 1)
      fail($sformatf("%s: %0d sample_slot strobes in %0d cycles", where, slots, cycles));
  endtask

  // datapath reset from the register bit
  task automatic datapath_reset(input int hold_cycles);
    int pulses0, asserted_at, released_at;
    pulses0 = dp_release_pulses;
    core_edge();
    dp_reset_bit = 1;
    asserted_at = -1;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(negedge clk);
      if (asserted_at < 0 && dp_rst_n === 1'b0) asserted_at = cycle;
    end
    if (asserted_at < 0 || asserted_at > 2)
      fail($sformatf("dp_rst_n asserted %0d cycles after DP_RESET", asserted_at));
    fork
      hold_resets("DP_RESET held", hold_cycles, 1, 0, 1, 1, ANY, ANY);
      count_running("DP_RESET held", hold_cycles);
    join
    core_edge();
    dp_reset_bit = 0;
    released_at = -1;
    for (int cycle = 1; cycle <= 6; cycle++) begin
      @(negedge clk);
      if (released_at < 0 && dp_rst_n === 1'b1) released_at = cycle;
    end
    if (released_at < 0 || released_at > 3)
      fail($sformatf("dp_rst_n released %0d cycles after DP_RESET cleared", released_at));
    if (dp_release_pulses - pulses0 != 1)
      fail($sformatf("%0d dp_release pulses for one DP_RESET", dp_release_pulses - pulses0));
    expect_resets("after DP_RESET", 1, 1, 1, 1, 1, 1);
  endtask

  // ADC capture reset from the register bit
  task automatic adc_capture_reset(input int hold_cycles, input bit stop_adc_clock);
    int asserted_core, asserted_adc, released_core, adc_edges;
    longint adc0;
    if (stop_adc_clock) begin
      @(negedge adc_dclk);
      adc_run = 0;
    end
    core_edge();
    adc_reset_bit = 1;
    asserted_core = -1;
    asserted_adc = -1;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(negedge clk);
      if (asserted_core < 0 && adc_core_rst_n === 1'b0) asserted_core = cycle;
      if (asserted_adc < 0 && adc_rst_n === 1'b0) asserted_adc = cycle;
    end
    if (asserted_core < 0 || asserted_core > 2)
      fail($sformatf("adc_core_rst_n asserted %0d cycles after ADC_RESET", asserted_core));
    if (asserted_adc < 0 || asserted_adc > 2)
      fail($sformatf("adc_rst_n asserted %0d cycles after ADC_RESET", asserted_adc));
    fork
      hold_resets("ADC_RESET held", hold_cycles, 1, 1, 0, 0, 1, 1);
      count_running("ADC_RESET held", hold_cycles);
    join
    core_edge();
    adc_reset_bit = 0;
    adc0 = adc_rises;
    released_core = -1;
    adc_edges = -1;
    fork
      for (int cycle = 1; cycle <= 6; cycle++) begin
        @(negedge clk);
        if (released_core < 0 && adc_core_rst_n === 1'b1) released_core = cycle;
      end
      begin
        if (stop_adc_clock) begin
          repeat (20) @(negedge clk);
          if (adc_rst_n !== 1'b0) fail("adc_rst_n released with adc_dclk stopped");
          adc0 = adc_rises;
          adc_run = 1;
        end
        repeat (8) begin
          @(negedge adc_dclk);
          if (adc_edges < 0 && adc_rst_n === 1'b1) begin
            adc_edges = int'(adc_rises - adc0);
            if (last_adc_rst_rise != last_adc_rise) fail("adc_rst_n released away from a rising edge of adc_clk");
          end
        end
      end
    join
    if (released_core < 0 || released_core > 3)
      fail($sformatf("adc_core_rst_n released %0d cycles after ADC_RESET cleared", released_core));
    if (adc_edges < 2 || adc_edges > (stop_adc_clock ? 2 : 3))
      fail($sformatf("adc_rst_n released after %0d adc_clk edges", adc_edges));
    expect_resets("after ADC_RESET", 1, 1, 1, 1, 1, 1);
  endtask

  // test mode stimulus

  task automatic scan_flush(input int cycles);
    bit [3:0] pattern = 4'b0011;
    for (int i = 0; i < cycles; i++) begin
      core_edge();
      dp_reset_bit = pattern[i % 4];
      adc_reset_bit = pattern[(i + 1) % 4];
    end
  endtask

  task automatic test_mode_random(input int steps);
    for (int i = 0; i < steps; i++) begin
      async_wait(longint'($urandom_range(200, 30000)));
      case ($urandom_range(0, 9))
        0, 1: rst_n = ~rst_n;
        2: dp_reset_bit = ~dp_reset_bit;
        3: adc_reset_bit = ~adc_reset_bit;
        4: clk_run = ~clk_run;
        5: clk_half = 5 * int'($urandom_range(100, 5000));
        6: adc_run = ~adc_run;
        7: spi_run = ~spi_run;
        8: clk = ~clk;
        default: begin
          dp_reset_bit = 1'($urandom_range(0, 1));
          adc_reset_bit = 1'($urandom_range(0, 1));
        end
      endcase
    end
  endtask

  // sequence

  initial begin
    $display("chip reset at power-up");
    #2002;
    rst_n = 0;
    #48000;
    expect_resets("power-up reset", 0, 0, 0, 0, 0, 0);
    functional = 1;
    release_chip_reset();
    repeat (200) @(negedge clk);

    $display("datapath reset");
    datapath_reset(120);
    repeat (50) @(negedge clk);
    datapath_reset(7);
    repeat (30) @(negedge clk);

    $display("ADC capture reset");
    adc_capture_reset(100, 0);
    repeat (40) @(negedge clk);
    $display("ADC capture reset with adc_dclk stopped");
    adc_capture_reset(30, 1);
    repeat (40) @(negedge clk);

    $display("datapath and ADC capture resets together");
    core_edge();
    dp_reset_bit = 1;
    adc_reset_bit = 1;
    repeat (3) @(negedge clk);
    fork
      hold_resets("both register resets held", 90, 1, 0, 0, 0, ANY, ANY);
      count_running("both register resets held", 90);
    join
    core_edge();
    dp_reset_bit = 0;
    adc_reset_bit = 0;
    repeat (40) @(negedge clk);
    expect_resets("after both register resets", 1, 1, 1, 1, 1, 1);

    $display("chip reset in operation");
    assert_chip_reset("chip reset with clocks running");
    repeat (30) @(negedge clk);
    expect_resets("chip reset held", 0, 0, 0, 0, 0, 0);
    release_chip_reset();
    repeat (100) @(negedge clk);

    $display("chip reset with every clock stopped");
    @(negedge clk);
    functional = 0;
    clk_run = 0;
    adc_run = 0;
    spi_run = 0;
    wait (adc_dclk == 1'b0);
    assert_chip_reset("chip reset with clocks stopped");
    if (smp_div_clk !== 1'b0 || out_div_clk !== 1'b0) fail("divided clocks not low in the chip reset");
    release_chip_reset(1);
    repeat (100) @(negedge clk);

    $display("test mode entered with both register resets set");
    core_edge();
    dp_reset_bit = 1;
    adc_reset_bit = 1;
    repeat (5) @(negedge clk);
    functional = 0;
    async_wait(1000);
    test_mode = 1;
    #3;
    expect_resets("test mode entry", 1, 1, 1, 1, 1, 1);

    $display("test mode: shift clock with the register bits toggling");
    clk_half = SCAN_HALF;
    scan_flush(300);

    $display("test mode: random resets, register bits and clocks");
    test_mode_random(1500);
    clk_run = 1;
    adc_run = 1;
    spi_run = 1;
    clk_half = SCAN_HALF;
    scan_flush(100);
    if (test_mode_reset_checks < 1000) fail($sformatf("only %0d test-mode reset checks ran", test_mode_reset_checks));

    $display("test mode left under the chip reset");
    async_wait(5000);
    rst_n = 0;
    dp_reset_bit = 0;
    adc_reset_bit = 0;
    async_wait(40000);
    test_mode = 0;
    clk_half = CLK_HALF;
    async_wait(100000);
    expect_resets("chip reset after test mode", 0, 0, 0, 0, 0, 0);
    functional = 1;
    release_chip_reset();
    repeat (200) @(negedge clk);
    datapath_reset(20);
    adc_capture_reset(20, 0);
    repeat (60) @(negedge clk);

    finish_bench();
  end

endmodule

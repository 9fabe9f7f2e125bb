`timescale 1ps / 1ps

// verilator lint_off ZERODLY
module ecd_adc_capture_tb;

  import ecd_pkg::*;

  localparam int CLK_HALF = 4255;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int SLOT_PS = SLOT_CYCLES * CLK_PERIOD;
  localparam int ADC_PERIOD = SLOT_PS / 2;
  localparam int FAST_PERIOD = 22975;
  localparam int BURST_PERIOD = 2 * CLK_PERIOD;
  localparam int FIFO_PAIRS = 8;
  // longest time from the edge that samples a coil 1 word until the core sees the pair, through the
  // input and pointer registers, two synchronizer stages and one more core cycle
  localparam int STALE_PS = 2 * ADC_PERIOD + 4 * CLK_PERIOD;
  localparam longint WATCHDOG_PS = 2_000_000_000;
  localparam int MESSAGE_LIMIT = 40;
  // the bench's own register outputs change this long after their clock edge
  localparam int CLOCK_TO_OUTPUT = 100;

  // ADC edges sit at 3 mod 5 ps and core edges at 0 mod 5 ps, so no ADC edge ever meets a core edge.
  // EARLY_PHASE puts every ADC rising edge 2.127 ns ahead of a core rising edge.
  localparam int EARLY_PHASE = -2127;
  localparam int HALF_CYCLE_SHIFT = CLK_HALF;
  localparam int DRIFT_STEP = 10;
  localparam int DRIFT_EDGES = 510;

  logic clk = 0;
  logic adc_clk = 0;
  logic adc_rst_n = 1;
  logic adc_chip_rst_n = 1;
  logic [ADC_BITS-1:0] adc_d = '0;
  logic adc_frame = 0;
  logic adc_core_rst_n = 1;
  logic core_rst_n = 1;
  logic dp_rst_n = 1;
  logic [2:0] slot_cycle = 3'd0;
  logic [2:0] read_cycle = 3'd3;

  logic sample_valid;
  logic [ADC_BITS-1:0] sample_coil0;
  logic [ADC_BITS-1:0] sample_coil1;
  logic fifo_overflow;
  logic empty_slot;
  logic [2:0] arrival_cycle;

  ecd_adc_capture dut (.*);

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
      $error("ecd_adc_capture_tb failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog: the sequence did not finish");
    finish_bench();
  end

  // core clock and slot counter

  initial forever #(CLK_HALF) clk = ~clk;

  always @(posedge clk) slot_cycle <= (slot_cycle == 3'd5) ? 3'd0 : slot_cycle + 3'd1;

  // returns just after the monitor has seen the sample_slot cycle
  task automatic wait_slots(input int slots);
    repeat (slots) begin
      do @(negedge clk); while (slot_cycle != 3'd0);
    end
    #1;
  endtask

  task automatic core_edge();
    @(posedge clk);
    #(CLOCK_TO_OUTPUT);
  endtask

  // a core-side signal changes just after the rising edge that starts slot cycle `cycle`
  task automatic at_slot_cycle(input int cycle);
    do @(posedge clk); while (slot_cycle != 3'((cycle + 5) % 6));
    #(CLOCK_TO_OUTPUT);
  endtask

  // ADC source

  typedef struct {
    bit frame;
    logic [ADC_BITS-1:0] data;
  } word_t;

  typedef enum {SOURCE_IDLE, SOURCE_PAIRS, SOURCE_LIST} source_t;

  source_t source_mode = SOURCE_PAIRS;
  word_t word_list[$];
  bit source_coil0_next = 1;
  int source_pairs = 0;
  int adc_period = ADC_PERIOD;
  int adc_step = 0;
  int adc_shift = 0;
  int adc_edges_left = -1;
  longint adc_next_rise = longint'(4) * longint'(CLK_PERIOD) + longint'(CLK_HALF) + longint'(EARLY_PHASE);

  // the ADC side is released two or more edges after the request, where the next word has the requested
  // frame bit
  bit adc_release_request = 0;
  bit adc_release_frame = 1;
  int adc_release_edges = 0;

  function automatic logic [ADC_BITS-1:0] coil0_value(input int pair);
    return ADC_BITS'(pair);
  endfunction

  function automatic logic [ADC_BITS-1:0] coil1_value(input int pair);
    return ADC_BITS'(pair) ^ 14'h2A5A;
  endfunction

  function automatic word_t next_word();
    word_t word;
    case (source_mode)
      SOURCE_PAIRS: begin
        word.frame = source_coil0_next;
        word.data = source_coil0_next ? coil0_value(source_pairs) : coil1_value(source_pairs);
        if (!source_coil0_next) source_pairs++;
        source_coil0_next = !source_coil0_next;
      end
      SOURCE_LIST: begin
        if (word_list.size() > 0) begin
          word = word_list.pop_front();
        end else begin
          word.frame = 0;
          word.data = ADC_BITS'($urandom);
        end
      end
      default: begin
        word.frame = 0;
        word.data = ADC_BITS'($urandom);
      end
    endcase
    return word;
  endfunction

  // reference pair assembly in the ADC domain, evaluated at each rising edge with the word on the pins

  typedef struct {
    logic [ADC_BITS-1:0] coil0;
    logic [ADC_BITS-1:0] coil1;
    longint complete_ps;
    int ordinal;
  } pair_t;

  pair_t expected[$];
  bit model_have_coil0 = 0;
  logic [ADC_BITS-1:0] model_coil0;
  int model_pairs = 0;
  bit pair_just_started = 0;

  task automatic model_edge();
    pair_t pair;
    pair_just_started = 0;
    if (adc_rst_n !== 1'b1) begin
      model_have_coil0 = 0;
    end else if (adc_frame) begin
      model_have_coil0 = 1;
      model_coil0 = adc_d;
      pair_just_started = 1;
    end else if (model_have_coil0) begin
      pair.coil0 = model_coil0;
      pair.coil1 = adc_d;
      pair.complete_ps = $time;
      pair.ordinal = model_pairs++;
      expected.push_back(pair);
      model_have_coil0 = 0;
    end
  endtask

  initial forever begin
    word_t word;
    #(adc_next_rise - $time);
    adc_clk = 1;
    model_edge();
    if (adc_release_request) begin
      adc_release_edges++;
      if (adc_release_edges >= 2 && (source_mode != SOURCE_PAIRS || source_coil0_next == adc_release_frame)) begin
        adc_release_request = 0;
        #(CLOCK_TO_OUTPUT);
        adc_rst_n = 1;
        #((adc_period / 10) * 5 - CLOCK_TO_OUTPUT);
      end else begin
        #((adc_period / 10) * 5);
      end
    end else begin
      #((adc_period / 10) * 5);
    end
    adc_clk = 0;
    word = next_word();
    adc_frame = word.frame;
    adc_d = word.data;
    adc_next_rise += longint'(adc_period) + longint'(adc_step) + longint'(adc_shift);
    adc_shift = 0;
    if (adc_edges_left > 0) begin
      adc_edges_left--;
      if (adc_edges_left == 0) adc_step = 0;
    end
  end

  // phase moves of the ADC clock
  task automatic shift_adc(input int shift_ps);
    adc_shift = shift_ps;
    @(posedge adc_clk);
    @(posedge adc_clk);
  endtask

  task automatic drift_adc(input int step_ps, input int edges);
    adc_step = step_ps;
    adc_edges_left = edges;
    wait (adc_edges_left == 0);
  endtask

  task automatic adc_edges(input int edges);
    repeat (edges) @(posedge adc_clk);
  endtask

  // presentation monitor at sample_slot (slot cycle 0), sampled mid-cycle

  int slot_index = 0;
  int dropped = 0;
  int empty_pulses = 0;
  int overflow_pulses = 0;
  int expected_empty = 0;
  bit armed = 0;
  bit drops_allowed = 0;
  bit overflow_allowed = 0;
  bit require_valid = 0;
  int valid_since_require = 0;
  bit check_latency = 0;
  bit latency_set = 0;
  int latency_reference = 0;
  bit dp_window = 0;
  longint last_delay = 0;
  longint delay_min = 0;
  longint delay_max = 0;
  int current_read = 3;
  int pending_read = 3;
  bit first_drop_seen = 0;
  int first_drop_depth = -1;
  bit previous_empty = 0;
  bit previous_overflow = 0;
  bit previous_core_reset = 0;
  int arrival_seen[6];
  bit record_presented = 0;
  pair_t presented_log[$];

  typedef struct {
    longint complete_ps;
    longint present_ps;
  } history_t;
  history_t history[$];

  task automatic set_window(input bit valid_every_slot, input bit latency);
    require_valid = valid_every_slot;
    valid_since_require = 0;
    check_latency = latency;
    latency_set = 0;
  endtask

  function automatic int depth_at(input longint when);
    int depth = 0;
    foreach (history[i]) if (history[i].complete_ps < when && history[i].present_ps > when) depth++;
    foreach (expected[i]) if (expected[i].complete_ps < when) depth++;
    return depth;
  endfunction

  task automatic present_valid(input longint read_ps);
    int found;
    history_t entry;
    found = -1;
    foreach (expected[i]) begin
      if (expected[i].coil0 == sample_coil0 && expected[i].coil1 == sample_coil1) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("slot %0d presents (%h, %h), a pair that was not sent since the reset or was presented before",
                     slot_index, sample_coil0, sample_coil1));
      return;
    end
    if (found > 0) begin
      if (!first_drop_seen) begin
        first_drop_seen = 1;
        first_drop_depth = depth_at(expected[0].complete_ps);
      end
      if (!drops_allowed && !dp_window)
        fail($sformatf("slot %0d presents pair %0d, %0d pair(s) after the expected pair %0d (%h, %h)", slot_index,
                       expected[found].ordinal, found, expected[0].ordinal, expected[0].coil0, expected[0].coil1));
      dropped += found;
    end
    if (check_latency) begin
      if (!latency_set) begin
        latency_set = 1;
        latency_reference = slot_index - expected[found].ordinal;
      end else if (slot_index - expected[found].ordinal != latency_reference) begin
        fail($sformatf("slot %0d presents pair %0d: latency changed by %0d slot(s)", slot_index,
                       expected[found].ordinal, slot_index - expected[found].ordinal - latency_reference));
      end
    end
    last_delay = $time - expected[found].complete_ps;
    if (last_delay < delay_min) delay_min = last_delay;
    if (last_delay > delay_max) delay_max = last_delay;
    entry.complete_ps = expected[found].complete_ps;
    entry.present_ps = $time;
    history.push_back(entry);
    if (history.size() > 24) void'(history.pop_front());
    if (record_presented) presented_log.push_back(expected[found]);
    for (int i = 0; i <= found; i++) void'(expected.pop_front());
    armed = 1;
    if (require_valid) valid_since_require++;
  endtask

  task automatic present_empty(input longint read_ps);
    if (require_valid && valid_since_require > 0 && !dp_window)
      fail($sformatf("slot %0d is empty (sample_valid = 0) after %0d valid slots", slot_index, valid_since_require));
    if (!dp_window && expected.size() > 0 && expected[0].complete_ps + longint'(STALE_PS) < read_ps)
      fail($sformatf("slot %0d is empty while pair %0d, complete at %0d ps, waited for the read at %0d ps",
                     slot_index, expected[0].ordinal, expected[0].complete_ps, read_ps));
    if (armed) expected_empty++;
  endtask

  always @(negedge clk) begin
    longint read_ps;
    int read_offset;
    int expected_before;

    // one-cycle status pulses
    if (empty_slot === 1'b1) begin
      empty_pulses++;
      if (previous_empty) fail("empty_slot high for more than one cycle");
    end
    if (fifo_overflow === 1'b1) begin
      overflow_pulses++;
      if (previous_overflow) fail("fifo_overflow high for more than one cycle");
      if (!overflow_allowed) fail("fifo_overflow without a pair arriving at a full FIFO");
    end
    previous_empty = (empty_slot === 1'b1);
    previous_overflow = (fifo_overflow === 1'b1);

    if (adc_core_rst_n !== 1'b1 || dp_rst_n !== 1'b1) armed = 0;

    // ARRIVAL_CYCLE
    if (adc_core_rst_n !== 1'b1 && previous_core_reset && arrival_cycle !== 3'd0)
      fail($sformatf("arrival_cycle = %0d in the ADC capture reset", arrival_cycle));
    if (adc_core_rst_n === 1'b1 && !(arrival_cycle inside {[3'd0 : 3'd5]}))
      fail($sformatf("arrival_cycle = %b", arrival_cycle));
    else if (adc_core_rst_n === 1'b1) arrival_seen[arrival_cycle]++;
    previous_core_reset = (adc_core_rst_n !== 1'b1);

    if (slot_cycle == 3'd5) pending_read = (read_cycle > 3'd5) ? 5 : int'(read_cycle);

    if (slot_cycle == 3'd0) begin
      slot_index++;
      read_offset = (6 - current_read) * CLK_PERIOD;
      read_ps = $time - longint'(read_offset);
      expected_before = expected_empty;
      if (adc_core_rst_n !== 1'b1) begin
        if (sample_valid !== 1'b0) fail($sformatf("sample_valid = %b in the ADC capture reset", sample_valid));
      end else if (sample_valid === 1'b1) begin
        present_valid(read_ps);
      end else if (sample_valid === 1'b0) begin
        present_empty(read_ps);
      end else begin
        fail($sformatf("sample_valid = %b at sample_slot", sample_valid));
      end
      if (empty_pulses < expected_before)
        fail($sformatf("%0d empty slots after the first pair, %0d EMPTY_SLOT pulses", expected_before, empty_pulses));
      if (empty_pulses > expected_empty + 1)
        fail($sformatf("%0d EMPTY_SLOT pulses for %0d empty slots", empty_pulses, expected_empty));
      current_read = pending_read;
    end
  end

  // exact status counts where no empty slot is in flight
  task automatic check_counts(input string where);
    if (empty_pulses != expected_empty)
      fail($sformatf("%s: %0d EMPTY_SLOT pulses for %0d empty slots after a first pair", where, empty_pulses,
                     expected_empty));
  endtask

  // resets

  task automatic async_wait(input int delay_ps);
    longint target;
    target = $time + longint'(delay_ps);
    target = target - (target % 5) + 2;
    if (target <= $time) target += 5;
    #(target - $time);
  endtask

  task automatic assert_capture_reset();
    adc_rst_n = 0;
    adc_core_rst_n = 0;
    expected.delete();
    history.delete();
    valid_since_require = 0;
    latency_set = 0;
  endtask

  // the core side is released so that its first cycle is slot cycle first_cycle, then the ADC side two or
  // more ADC edges later, where the next word has frame bit first_frame
  task automatic release_capture_reset(input int first_cycle, input bit first_frame);
    at_slot_cycle(first_cycle);
    adc_core_rst_n = 1;
    adc_release_edges = 0;
    adc_release_frame = first_frame;
    adc_release_request = 1;
    wait (adc_rst_n === 1'b1);
  endtask

  task automatic capture_reset(input int hold_slots, input int read_value);
    async_wait(1000 + int'($urandom_range(0, SLOT_PS)));
    assert_capture_reset();
    core_edge();
    read_cycle = 3'(read_value);
    wait_slots(hold_slots);
    release_capture_reset(int'($urandom_range(0, 5)), 1);
  endtask

  // A read in slot cycle ARRIVAL_CYCLE or later takes the pair in the slot it arrived in, and an earlier
  // read takes it one slot later.

  int arrival_at_phase;

  task automatic arrival_sweep(input string where);
    longint delay[8];
    int arrival[8];
    int arrival_value;
    for (int read_value = 0; read_value < 8; read_value++) begin
      capture_reset(2, read_value);
      set_window(1, 1);
      wait_slots(6);
      delay_min = 64'h7FFF_FFFF_FFFF;
      delay_max = 0;
      wait_slots(6);
      if (delay_min != delay_max)
        fail($sformatf("%s, READ_CYCLE %0d: pair latency varies from %0d to %0d ps at a fixed ADC phase", where,
                       read_value, delay_min, delay_max));
      delay[read_value] = delay_max;
      arrival[read_value] = int'(arrival_cycle);
    end
    set_window(0, 0);
    arrival_value = arrival[5];
    for (int read_value = 0; read_value < 8; read_value++) begin
      int effective;
      longint expected_delay;
      effective = (read_value > 5) ? 5 : read_value;
      expected_delay = delay[5] + ((effective < arrival_value) ? longint'(SLOT_PS) : longint'(0));
      if (arrival[read_value] != arrival_value)
        fail($sformatf("%s: ARRIVAL_CYCLE %0d with READ_CYCLE %0d, %0d with READ_CYCLE 5", where,
                       arrival[read_value], read_value, arrival_value));
      if (delay[read_value] != expected_delay)
        fail($sformatf("%s: READ_CYCLE %0d gives a pair latency of %0d ps, expected %0d ps with ARRIVAL_CYCLE %0d",
                       where, read_value, delay[read_value], expected_delay, arrival_value));
    end
    $display("%s: ARRIVAL_CYCLE %0d, pair latency %0d ps with READ_CYCLE 5", where, arrival_value, delay[5]);
    arrival_at_phase = arrival_value;
  endtask

  // READ_CYCLE some cycles after ARRIVAL_CYCLE while the ADC phase moves by fractions of a core cycle

  task automatic phase_moves(input string where, input int offset);
    int read_value;
    int arrival_value;
    int late_arrival;
    capture_reset(2, 3);
    wait_slots(8);
    arrival_value = int'(arrival_cycle);
    read_value = (arrival_value + offset) % 6;
    capture_reset(2, read_value);
    wait_slots(4);
    if (int'(arrival_cycle) != arrival_value)
      fail($sformatf("%s: ARRIVAL_CYCLE %0d, was %0d at the same phase", where, arrival_cycle, arrival_value));
    set_window(1, 1);
    foreach (arrival_seen[i]) arrival_seen[i] = 0;
    late_arrival = (arrival_value + 1) % 6;
    $display("%s: ARRIVAL_CYCLE %0d, READ_CYCLE %0d", where, arrival_value, read_value);
    wait_slots(20);

    // one late pair, four ADC edges half a core cycle late
    shift_adc(HALF_CYCLE_SHIFT);
    adc_edges(3);
    shift_adc(-HALF_CYCLE_SHIFT);
    wait_slots(20);

    // a step of half a core cycle and back
    shift_adc(HALF_CYCLE_SHIFT);
    wait_slots(30);
    shift_adc(-HALF_CYCLE_SHIFT);
    wait_slots(30);

    // slow drift over 0.6 of a core cycle each way
    drift_adc(DRIFT_STEP, DRIFT_EDGES);
    drift_adc(-DRIFT_STEP, 2 * DRIFT_EDGES);
    drift_adc(DRIFT_STEP, DRIFT_EDGES);
    wait_slots(10);

    if (arrival_seen[late_arrival] == 0)
      fail($sformatf("%s: the phase moves never made the pointer one cycle late (ARRIVAL_CYCLE %0d not seen)",
                     where, late_arrival));
    foreach (arrival_seen[i]) begin
      if (arrival_seen[i] > 0 && i != arrival_value && i != late_arrival && i != (arrival_value + 5) % 6)
        fail($sformatf("%s: ARRIVAL_CYCLE %0d seen after phase moves under one core cycle from %0d", where, i,
                       arrival_value));
    end
    if (valid_since_require < 1000)
      fail($sformatf("%s: only %0d valid slots", where, valid_since_require));
    check_counts(where);
    set_window(0, 0);
  endtask

  // drops caught by a capture reset

  function automatic longint next_core_rise(input longint when);
    return when + longint'(CLK_PERIOD) - (when - longint'(CLK_HALF)) % longint'(CLK_PERIOD);
  endfunction

  // the drop edge is read from the design's full flag and pair assembly, because the bench takes a pair
  // off its FIFO count only when the pair is presented, up to a slot after the read that frees its place
  task automatic wait_drop_edge(input int edges, output bit found);
    found = 0;
    repeat (edges) begin
      @(negedge adc_clk);
      if (dut.pair_ready === 1'b1 && dut.full === 1'b1) begin
        @(posedge adc_clk);
        found = 1;
        return;
      end
    end
  endtask

  // core cycle 1 runs from the drop edge to the next core rising edge, so the three trials meet the drop in
  // the toggle, in the first synchronizer stage and in the second; the pulse must still come in the reset
  task automatic overflow_through_reset(input int cycle);
    bit found;
    longint drop_ps;
    longint window_start;
    longint window_end;
    int held_pulses;

    overflow_pulses = 0;
    adc_period = BURST_PERIOD;
    wait_drop_edge(200, found);
    if (!found) begin
      fail($sformatf("core cycle %0d: no pair dropped with the FIFO filling at the burst rate", cycle));
      adc_period = ADC_PERIOD;
      return;
    end

    drop_ps = $time;
    window_end = next_core_rise(drop_ps) + longint'(cycle) * longint'(CLK_PERIOD) - longint'(CLK_PERIOD);
    window_start = (cycle == 1) ? drop_ps : window_end - longint'(CLK_PERIOD);
    async_wait(int'((window_start + window_end) / 2 - $time));
    if ($time <= window_start || $time >= window_end)
      fail($sformatf("core cycle %0d: capture reset at %0d ps, outside %0d to %0d ps", cycle, $time, window_start,
                     window_end));
    assert_capture_reset();
    adc_period = ADC_PERIOD;
    wait_slots(2);
    held_pulses = overflow_pulses;

    release_capture_reset(3, 1);
    wait_slots(2);
    if (held_pulses != 1 || overflow_pulses != 1)
      fail($sformatf("capture reset in core cycle %0d after a drop: %0d FIFO_OVERFLOW pulse(s) in it, %0d in all",
                     cycle, held_pulses, overflow_pulses));
  endtask

  // sequence

  initial begin
    int arrival_value;
    $display("power-up: resets held with the ADC sending pairs");
    #1002;
    adc_rst_n = 0;
    adc_chip_rst_n = 0;
    adc_core_rst_n = 0;
    core_rst_n = 0;
    dp_rst_n = 0;
    wait_slots(10);
    at_slot_cycle(1);
    dp_rst_n = 1;
    core_rst_n = 1;
    adc_chip_rst_n = 1;
    release_capture_reset(3, 1);
    set_window(1, 1);
    wait_slots(20);
    check_counts("power-up");
    set_window(0, 0);

    $display("ARRIVAL_CYCLE against READ_CYCLE at three ADC phases");
    arrival_sweep("ADC edges 2.1 ns before a core edge");
    arrival_value = arrival_at_phase;
    shift_adc(HALF_CYCLE_SHIFT);
    arrival_sweep("ADC edges 2.1 ns after a core edge");
    if (arrival_at_phase != (arrival_value + 1) % 6)
      fail($sformatf("ARRIVAL_CYCLE %0d after the ADC phase moved half a core cycle across an edge, was %0d",
                     arrival_at_phase, arrival_value));
    shift_adc(-2 * HALF_CYCLE_SHIFT);
    arrival_sweep("ADC edges 6.4 ns before a core edge");
    if (arrival_at_phase != arrival_value)
      fail($sformatf("ARRIVAL_CYCLE %0d with the ADC edges 6.4 ns before a core edge, %0d at 2.1 ns before it",
                     arrival_at_phase, arrival_value));
    shift_adc(HALF_CYCLE_SHIFT);

    $display("ADC phase moves with READ_CYCLE two and three cycles after ARRIVAL_CYCLE");
    phase_moves("READ_CYCLE = ARRIVAL_CYCLE + 2", 2);
    phase_moves("READ_CYCLE = ARRIVAL_CYCLE + 3", 3);

    $display("pair order rules");
    capture_reset(2, 4);
    source_mode = SOURCE_IDLE;
    wait_slots(3);
    check_counts("idle after reset");
    presented_log.delete();
    record_presented = 1;
    word_list = '{
      '{0, 14'h3001},
      '{1, 14'h3002}, '{0, 14'h3003},
      '{1, 14'h3004}, '{1, 14'h3005}, '{0, 14'h3006},
      '{0, 14'h3007}, '{0, 14'h3008},
      '{1, 14'h3009}, '{0, 14'h300A},
      '{1, 14'h300B}, '{1, 14'h300C}, '{1, 14'h300D}, '{0, 14'h300E},
      '{0, 14'h300F},
      '{1, 14'h3010}, '{0, 14'h3011}
    };
    source_mode = SOURCE_LIST;
    wait_slots(16);
    record_presented = 0;
    begin
      static logic [ADC_BITS-1:0] pairs[5][2] = '{
        '{14'h3002, 14'h3003}, '{14'h3005, 14'h3006}, '{14'h3009, 14'h300A}, '{14'h300D, 14'h300E},
        '{14'h3010, 14'h3011}};
      if (presented_log.size() != 5)
        fail($sformatf("pair order rules: %0d pairs presented, expected 5", presented_log.size()));
      foreach (presented_log[i])
        if (i < 5 && (presented_log[i].coil0 != pairs[i][0] || presented_log[i].coil1 != pairs[i][1]))
          fail($sformatf("pair order rules: pair %0d is (%h, %h), expected (%h, %h)", i, presented_log[i].coil0,
                         presented_log[i].coil1, pairs[i][0], pairs[i][1]));
    end

    $display("empty slots and the datapath reset");
    source_coil0_next = 1;
    source_mode = SOURCE_PAIRS;
    wait_slots(10);
    check_counts("pair order rules");
    set_window(1, 1);
    wait_slots(10);
    at_slot_cycle(1);
    dp_window = 1;
    dp_rst_n = 0;
    wait_slots(5);
    at_slot_cycle(1);
    dp_rst_n = 1;
    wait_slots(2);
    dp_window = 0;
    wait_slots(20);
    check_counts("traffic through a datapath reset");
    set_window(0, 0);
    begin
      int empties_start;
      int empties_before;
      source_mode = SOURCE_IDLE;
      empties_start = expected_empty;
      wait_slots(6);
      empties_before = expected_empty;
      if (empties_before - empties_start < 3)
        fail($sformatf("only %0d empty slots counted with the ADC idle", empties_before - empties_start));
      at_slot_cycle(1);
      dp_rst_n = 0;
      wait_slots(4);
      at_slot_cycle(1);
      dp_rst_n = 1;
      wait_slots(6);
      check_counts("ADC idle through a datapath reset");
      source_coil0_next = 1;
      source_mode = SOURCE_PAIRS;
      wait_slots(6);
      source_mode = SOURCE_IDLE;
      wait_slots(4);
      if (expected_empty == empties_before) fail("no empty slot counted after the pairs resumed");
      source_coil0_next = 1;
      source_mode = SOURCE_PAIRS;
      wait_slots(6);
      check_counts("ADC idle again");
    end

    $display("READ_CYCLE written in mid-slot with a backlog of pairs");
    capture_reset(2, 4);
    source_coil0_next = 1;
    source_mode = SOURCE_PAIRS;
    wait_slots(6);
    adc_period = BURST_PERIOD;
    adc_edges(24);
    adc_period = ADC_PERIOD;
    wait_slots(4);
    set_window(1, 1);
    for (int slot = 0; slot < 60; slot++) begin
      wait_slots(1);
      at_slot_cycle(int'($urandom_range(1, 5)));
      read_cycle = 3'($urandom_range(0, 7));
    end
    wait_slots(2);
    check_counts("mid-slot READ_CYCLE writes");
    if (valid_since_require < 55) fail($sformatf("only %0d valid slots with a backlog", valid_since_require));
    set_window(0, 0);

    $display("mid-traffic ADC capture reset, first word coil 0, read in the first core cycle");
    core_edge();
    read_cycle = 3'd2;
    wait_slots(2);
    wait (pair_just_started == 1'b1);
    async_wait(2000);
    assert_capture_reset();
    wait_slots(2);
    release_capture_reset(2, 1);
    set_window(1, 1);
    wait_slots(20);
    check_counts("after the mid-traffic reset");
    if (valid_since_require < 15) fail($sformatf("only %0d valid slots after the reset", valid_since_require));
    set_window(0, 0);

    $display("mid-traffic ADC capture reset, first word coil 1");
    adc_period = BURST_PERIOD;
    adc_edges(16);
    adc_period = ADC_PERIOD;
    wait (pair_just_started == 1'b1);
    async_wait(1000);
    assert_capture_reset();
    wait_slots(3);
    release_capture_reset(0, 0);
    set_window(1, 1);
    wait_slots(20);
    check_counts("after the second mid-traffic reset");
    if (valid_since_require < 15) fail($sformatf("only %0d valid slots after the reset", valid_since_require));
    set_window(0, 0);

    $display("FIFO_OVERFLOW of a drop through a capture reset in each of the three core cycles after it");
    overflow_allowed = 1;
    for (int cycle = 1; cycle <= 3; cycle++) overflow_through_reset(cycle);
    overflow_allowed = 0;

    $display("ADC faster than the slot rate");
    capture_reset(2, 3);
    wait_slots(4);
    drops_allowed = 1;
    overflow_allowed = 1;
    dropped = 0;
    overflow_pulses = 0;
    first_drop_seen = 0;
    adc_period = FAST_PERIOD;
    wait_slots(150);
    adc_period = ADC_PERIOD;
    wait_slots(30);
    source_mode = SOURCE_IDLE;
    wait_slots(14);
    if (expected.size() != 0) fail($sformatf("%0d pairs neither presented nor dropped", expected.size()));
    if (dropped == 0) fail("no pair dropped with the ADC faster than the slot rate");
    if (overflow_pulses == 0 || overflow_pulses > dropped)
      fail($sformatf("%0d FIFO_OVERFLOW pulses for %0d dropped pairs", overflow_pulses, dropped));
    if (first_drop_seen && (first_drop_depth < FIFO_PAIRS - 1 || first_drop_depth > FIFO_PAIRS + 1))
      fail($sformatf("first pair dropped with %0d pairs waiting, the FIFO holds %0d", first_drop_depth, FIFO_PAIRS));
    $display("overflow: %0d pairs dropped, %0d FIFO_OVERFLOW pulses, first drop with %0d pairs waiting", dropped,
             overflow_pulses, first_drop_depth);
    drops_allowed = 0;
    at_slot_cycle(1);
    overflow_allowed = 0;

    source_coil0_next = 1;
    source_mode = SOURCE_PAIRS;
    wait_slots(10);
    check_counts("after the overflow");
    finish_bench();
  end

endmodule

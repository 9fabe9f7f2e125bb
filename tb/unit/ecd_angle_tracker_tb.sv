`timescale 1ps / 1ps

module ecd_angle_tracker_tb;

  import ecd_pkg::*;

  localparam int CLK_HALF = 4255;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int LATENCY_LIMIT_CYCLES = 6;
  localparam longint WATCHDOG_PS = 64'd5_000_000_000;
  localparam int MESSAGE_LIMIT = 40;
  localparam logic [COUNT_BITS-1:0] INDEX_COUNT = 12'd102;
  localparam int EVENT_DELAY_LIMIT = 2;

  logic clk = 0;
  logic core_rst_n = 1;
  logic enc_a = 0;
  logic enc_b = 0;
  logic enc_z = 0;
  logic twin_a = 0;
  logic twin_b = 0;
  logic [3:0] kp_shift = 4'd6;
  logic [3:0] ki_shift = 4'd14;
  logic direction = 0;
  logic index_enable = 1;
  logic [COUNT_BITS-1:0] index_count = INDEX_COUNT;

  logic [ANGLE_BITS-1:0] angle;
  logic [COUNT_BITS-1:0] count;
  logic ref_valid;
  logic bin_event;
  logic [BIN_BITS-1:0] bin_index;
  logic realign;
  logic index_mismatch;
  logic encoder_error;
  logic [ANGLE_BITS-1:0] twin_angle;

  always #(CLK_HALF) clk = ~clk;

  ecd_angle_tracker dut (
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

  // same unit without the measured edge, for the latency reference
  ecd_angle_tracker twin (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .enc_a(twin_a),
    .enc_b(twin_b),
    .enc_z(1'b0),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .direction(direction),
    .index_enable(index_enable),
    .index_count(index_count),
    .angle(twin_angle),
    .count(),
    .ref_valid(),
    .bin_event(),
    .bin_index(),
    .realign(),
    .index_mismatch(),
    .encoder_error()
  );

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
      $error("ecd_angle_tracker_tb failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    fail("watchdog: the sequence did not finish");
    finish_bench();
  end

  // encoder position and its quadrature levels, 00 10 11 01 going forward
  int position = 0;

  function automatic logic [1:0] quadrature(input int place);
    case (place & 3)
      0: return 2'b00;
      1: return 2'b10;
      2: return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  // reference of the count and the index rules
  logic [COUNT_BITS-1:0] expected_count = '0;
  logic expected_ref_valid = 0;
  logic aligned = 0;
  int mismatch_run = 0;
  logic signed [COUNT_BITS-1:0] mismatch_distance = '0;
  int expected_realigns = 0;
  int expected_mismatches = 0;
  int expected_errors = 0;

  // pulse counters
  int seen_realigns = 0;
  int seen_mismatches = 0;
  int seen_errors = 0;
  int seen_events = 0;

  // reference of the loop, driven by the unit's own count
  logic signed [31:0] model_angle = '0;
  logic signed [31:0] model_velocity = '0;
  logic signed [31:0] model_error = '0;
  logic [BIN_BITS-1:0] model_last_bin = '0;
  int load_window = 0;
  int seen_loads = 0;
  int angle_mismatches = 0;
  longint cycle = 0;

  typedef struct {
    longint cycle;
    logic [BIN_BITS-1:0] bin;
  } bin_event_t;

  bin_event_t expected_events[$];
  int event_delay = 0;

  always @(posedge clk) begin
    logic signed [31:0] next_angle;
    logic signed [31:0] next_velocity;
    logic signed [31:0] next_error;
    logic [BIN_BITS-1:0] bin;
    logic reset_active;
    logic [3:0] kp;
    logic [3:0] ki;
    logic forward;
    reset_active = !core_rst_n;
    kp = kp_shift;
    ki = ki_shift;
    forward = !direction;
    #1;
    cycle++;
    if (reset_active) begin
      model_angle = '0;
      model_velocity = '0;
      model_error = '0;
      model_last_bin = '0;
      expected_events.delete();
    end else begin
      // all registers from their old values
      next_error = {count, 20'd0} - model_angle;
      next_velocity = model_velocity + (model_error >>> ki);
      next_angle = model_angle + model_velocity + (model_error >>> kp);
      if (load_window > 0 && angle != next_angle && angle == {index_count, 20'd0} && count == index_count) begin
        next_angle = {index_count, 20'd0};
        next_error = '0;
        model_last_bin = next_angle[31:23];
        seen_loads++;
      end
      model_angle = next_angle;
      model_velocity = next_velocity;
      model_error = next_error;
      if (angle != model_angle) begin
        angle_mismatches++;
        fail($sformatf("angle %h, the loop equations give %h", angle, model_angle));
        model_angle = angle;
      end

      // bin events
      bin = model_angle[31:23];
      if ((forward && bin == model_last_bin + 1'b1) || (!forward && bin == model_last_bin - 1'b1)) begin
        expected_events.push_back('{cycle, bin});
        model_last_bin = bin;
      end
      if (bin_event) begin
        seen_events++;
        if (expected_events.size() == 0) begin
          fail($sformatf("bin event for bin %0d that the rules do not give", bin_index));
        end else begin
          bin_event_t expected;
          expected = expected_events.pop_front();
          if (expected.bin != bin_index) begin
            fail($sformatf("bin event for bin %0d, expected bin %0d", bin_index, expected.bin));
          end
          event_delay = int'(cycle - expected.cycle);
          if (event_delay > EVENT_DELAY_LIMIT) begin
            fail($sformatf("bin event %0d cycles after the crossing", event_delay));
          end
        end
      end
      if (expected_events.size() > 0 && cycle - expected_events[0].cycle > longint'(EVENT_DELAY_LIMIT)) begin
        fail($sformatf("missing bin event for bin %0d", expected_events[0].bin));
        void'(expected_events.pop_front());
      end
      if (realign) seen_realigns++;
      if (index_mismatch) seen_mismatches++;
      if (encoder_error) seen_errors++;
      if (load_window > 0) load_window--;
    end
  end

  // stimulus helpers
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_unit();
    @(negedge clk);
    core_rst_n = 0;
    wait_cycles(3);
    core_rst_n = 1;
    expected_count = '0;
    expected_ref_valid = 0;
    aligned = 0;
    mismatch_run = 0;
    expected_realigns = 0;
    expected_mismatches = 0;
    expected_errors = 0;
    seen_realigns = 0;
    seen_mismatches = 0;
    seen_errors = 0;
    seen_loads = 0;
  endtask

  task automatic step(input int delta, input int spacing);
    logic [1:0] levels;
    @(negedge clk);
    position += delta;
    expected_count += COUNT_BITS'(delta);
    levels = quadrature(position);
    enc_a = levels[1];
    enc_b = levels[0];
    twin_a = levels[1];
    twin_b = levels[0];
    wait_cycles(spacing - 1);
  endtask

  task automatic move(input int counts, input int spacing);
    int delta;
    delta = (counts < 0) ? -1 : 1;
    for (int i = 0; i < (counts < 0 ? -counts : counts); i++) step(delta, spacing);
  endtask

  // z pulse at the current position; qualified only at a = b = 1
  task automatic index_pulse();
    logic signed [COUNT_BITS-1:0] distance;
    logic qualified;
    wait_cycles(10);
    qualified = enc_a && enc_b && index_enable;
    if (qualified) begin
      distance = $signed(expected_count - index_count);
      if (!aligned) begin
        aligned = 1;
        expected_count = index_count;
        expected_ref_valid = 1;
        expected_realigns++;
        load_window = 12;
      end else if (distance >= -4 && distance <= 4) begin
        expected_count = index_count;
      end else begin
        expected_mismatches++;
        if (mismatch_run > 0 && distance == mismatch_distance) begin
          mismatch_run++;
        end else begin
          mismatch_run = 1;
        end
        mismatch_distance = distance;
        if (mismatch_run == 3) begin
          expected_count = index_count;
          expected_realigns++;
          mismatch_run = 0;
          load_window = 12;
        end
      end
    end
    @(negedge clk);
    enc_z = 1;
    wait_cycles(4);
    enc_z = 0;
    wait_cycles(12);
  endtask

  task automatic check_state(input string label);
    wait_cycles(10);
    if (count != expected_count) fail($sformatf("%s: count %0d, expected %0d", label, count, expected_count));
    if (ref_valid != expected_ref_valid) fail($sformatf("%s: ref_valid %0b, expected %0b", label, ref_valid, expected_ref_valid));
    if (seen_realigns != expected_realigns) fail($sformatf("%s: %0d realignments, expected %0d", label, seen_realigns, expected_realigns));
    if (seen_mismatches != expected_mismatches) fail($sformatf("%s: %0d index mismatches, expected %0d", label, seen_mismatches, expected_mismatches));
    if (seen_loads != expected_realigns) fail($sformatf("%s: %0d angle loads, expected %0d", label, seen_loads, expected_realigns));
    if (seen_errors != expected_errors) fail($sformatf("%s: %0d encoder errors, expected %0d", label, seen_errors, expected_errors));
  endtask

  // edge latency from the pad to the angle
  longint worst_latency_ps = 0;

  task automatic measure_edge(input int from_state, input int delta, input int offset_ps);
    logic [1:0] levels;
    longint edge_time;
    longint latency;
    logic changed;
    position = 0;
    enc_a = 0;
    enc_b = 0;
    twin_a = 0;
    twin_b = 0;
    reset_unit();
    wait_cycles(4);
    if (from_state != 0) move(from_state, 8);
    wait_cycles(40);
    levels = quadrature(position + delta);

    // place the edge at the offset from a rising clock edge
    @(posedge clk);
    repeat (CLK_PERIOD + offset_ps) #1;
    enc_a = levels[1];
    enc_b = levels[0];
    edge_time = longint'($time);
    changed = 0;
    latency = 0;
    for (int i = 0; i < 12 && !changed; i++) begin
      @(posedge clk);
      #1;
      if (angle != twin_angle) begin
        changed = 1;
        latency = longint'($time) - 1 - edge_time;
      end
    end
    if (!changed) begin
      fail($sformatf("edge from state %0d by %0d at offset %0d ps never reached the angle", from_state, delta, offset_ps));
    end else begin
      if (latency > worst_latency_ps) worst_latency_ps = latency;
      if (latency > LATENCY_LIMIT_CYCLES * CLK_PERIOD) begin
        fail($sformatf("edge from state %0d by %0d at offset %0d ps reached the angle after %0d ps", from_state, delta, offset_ps, latency));
      end
    end
    position += delta;
    expected_count += COUNT_BITS'(delta);
    twin_a = levels[1];
    twin_b = levels[0];
    wait_cycles(20);
  endtask

  initial begin
    int offsets[8];
    int from_states[8];
    int deltas[8];
    int events_before;

    offsets = '{-1, -100, -CLK_HALF, -CLK_PERIOD / 4, 1, 100, CLK_PERIOD / 4, 3 * CLK_PERIOD / 8};
    // a rise, b rise, a fall, b fall forward, then the same edges backward
    from_states = '{0, 1, 2, 3, 0, -1, 2, 1};
    deltas = '{1, 1, 1, 1, -1, -1, -1, -1};

    #1;
    core_rst_n = 0;
    wait_cycles(3);

    // latency of every edge kind at several clock phases
    for (int kind = 0; kind < 8; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        measure_edge(from_states[kind], deltas[kind], offsets[phase]);
      end
    end
    $display("FIGURE encoder_latency_cycles %0.2f", real'(worst_latency_ps) / real'(CLK_PERIOD));

    // power up about 90 degrees past the index and turn forward to it
    position = 0;
    enc_a = 0;
    enc_b = 0;
    twin_a = 0;
    twin_b = 0;
    reset_unit();
    wait_cycles(4);
    check_state("after reset");
    move(3074, 8);
    check_state("before the first index");
    index_pulse();
    check_state("first index at an arbitrary count");

    // index within the window pulls the count back
    move(4, 8);
    index_pulse();
    check_state("index 4 counts late");
    move(-4, 8);
    index_pulse();
    check_state("index 4 counts early");

    // spikes at other levels, then a qualified index outside the window
    move(1, 8);
    index_pulse();
    check_state("z spike at a = 0, b = 1");
    move(-2, 8);
    index_pulse();
    check_state("z spike at a = 1, b = 0");
    move(9, 8);
    index_pulse();
    check_state("qualified index 8 counts off");

    // repeated equal mismatches realign on the third
    index_pulse();
    check_state("second equal mismatch");
    index_pulse();
    check_state("third equal mismatch");

    // unequal mismatches restart the run
    move(8, 8);
    index_pulse();
    move(4, 8);
    index_pulse();
    index_pulse();
    check_state("mismatches 8, 12, 12");
    index_pulse();
    check_state("third mismatch of 12");

    // index disabled
    index_enable = 0;
    move(12, 8);
    index_pulse();
    check_state("index disabled");
    index_enable = 1;

    // two bits at once are no step
    @(negedge clk);
    enc_a = ~enc_a;
    enc_b = ~enc_b;
    twin_a = enc_a;
    twin_b = enc_b;
    position += 2;
    expected_errors++;
    wait_cycles(12);
    @(negedge clk);
    enc_a = ~enc_a;
    enc_b = ~enc_b;
    twin_a = enc_a;
    twin_b = enc_b;
    position -= 2;
    expected_errors++;
    check_state("encoder errors");

    // forward then backward, no events going back
    move(40, 10);
    wait_cycles(600);
    events_before = seen_events;
    move(-24, 10);
    wait_cycles(600);
    if (seen_events != events_before) fail($sformatf("%0d bin events while turning backward", seen_events - events_before));
    move(40, 10);
    wait_cycles(600);
    check_state("reversal");

    // dither across a bin boundary after a slow approach from below
    while ((expected_count & 12'd7) != 12'd5) move(1, 10);
    wait_cycles(800);
    move(2, 200);
    wait_cycles(800);
    events_before = seen_events;
    for (int i = 0; i < 20; i++) begin
      move(1, 40);
      move(-1, 40);
    end
    move(1, 40);
    wait_cycles(800);
    if (seen_events - events_before != 1) fail($sformatf("%0d bin events while dithering on a boundary, expected one", seen_events - events_before));
    check_state("dithering");

    // a faster turn of about 40 bins forward with direction 0
    events_before = seen_events;
    move(330, 6);
    wait_cycles(2000);
    if (seen_events - events_before < 36) fail($sformatf("%0d bin events for 330 counts forward", seen_events - events_before));
    check_state("fast turn");

    // direction 1 counts falling bins
    direction = 1;
    events_before = seen_events;
    move(-100, 10);
    wait_cycles(600);
    if (seen_events - events_before < 11) fail($sformatf("%0d bin events for 100 counts backward with DIRECTION = 1", seen_events - events_before));
    events_before = seen_events;
    move(30, 10);
    wait_cycles(600);
    if (seen_events != events_before) fail($sformatf("%0d bin events turning forward with DIRECTION = 1", seen_events - events_before));
    check_state("direction 1");

    $display("%0d bin events, %0d realignments, %0d index mismatches checked", seen_events, seen_realigns, seen_mismatches);
    if (angle_mismatches > 0) $display("%0d cycles where the angle left the loop equations", angle_mismatches);
    finish_bench();
  end

endmodule

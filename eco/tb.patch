--- a/tb/ecd_chip_tb.sv
+++ b/tb/ecd_chip_tb.sv
@@ -146,6 +146,7 @@
   logic [15:0] cfg_ref_sin[NUM_TONES];
   int cfg_update_shift = 4;
   int cfg_output_shift = 8;
+  int cfg_threshold = 0;
   logic [31:0] control_shadow = '0;
   logic [31:0] tracker_shadow = 32'h0000_02E6;
 
@@ -182,6 +183,7 @@
 
   function automatic void clear_background();
     generation++;
+    cfg_threshold = 0;
   endfunction
 
   function automatic bit background_known(int bin);
@@ -607,6 +609,9 @@
       words[t] = model::grid_word(outputs[model::stream_index(t, 0, 0)], outputs[model::stream_index(t, 0, 1)],
                            outputs[model::stream_index(t, 1, 0)], outputs[model::stream_index(t, 1, 1)]);
     end
+    if (model::threshold_exceeded(outputs, 16'(cfg_threshold))) begin
+      for (int k = 0; k < NUM_STREAMS; k++) updated[k] = background_value(bin, k);
+    end
     return words;
   endfunction
 
@@ -760,7 +765,7 @@
     if (address == REG_IRQ_ENABLE) return 32'h0000_007F;
     if (address == REG_ADC_TIMING) return 32'h0000_0007;
     if (address == REG_TRACKER) return 32'h0FFF_03FF;
-    if (address == REG_NOTCH) return 32'h0000_00FF;
+    if (address == REG_NOTCH) return 32'hFFFF_00FF;
     if (address >= REG_FTW && address < REG_FTW + NUM_TONES) return 32'hFFFF_FFFF;
     if (address >= REG_AMPLITUDE && address < REG_AMPLITUDE + NUM_TONES) return 32'h0000_FFFF;
     if (address >= REG_REFERENCE && address < REG_REFERENCE + NUM_TONES) return 32'hFFFF_FFFF;
@@ -1054,6 +1059,7 @@
     task write_notch(int update_shift, int output_shift);
       cfg_update_shift = update_shift;
       cfg_output_shift = output_shift;
+      cfg_threshold = 0;
       spi_write(REG_NOTCH, {24'h0, 4'(output_shift), 4'(update_shift)});
     endtask
 
@@ -1652,6 +1658,8 @@
 
   sequences bench = new();
 
+  `include "ecd_chip_threshold.svh"
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
@@ -1687,6 +1695,7 @@
       "index": bench.run_index();
       "conflicts": bench.run_conflicts();
       "dense": bench.run_dense();
+      "threshold": run_threshold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench.wait_cycles(100);
--- /dev/null
+++ b/tb/ecd_chip_threshold.svh
@@ -0,0 +1,340 @@
+  // residual threshold
+
+  int record_magnitude[512];
+  int record_visits[512];
+
+  // the output residual of largest magnitude, with its sign
+  function automatic int words_peak(grid_words_t words);
+    int peak = 0;
+    for (int t = 0; t < NUM_TONES; t++) begin
+      for (int j = 0; j < 4; j++) begin
+        logic signed [15:0] field = words[t][16 * j +: 16];
+        int value = int'(field);
+        if ((value < 0 ? -value : value) > (peak < 0 ? -peak : peak)) peak = value;
+      end
+    end
+    return peak;
+  endfunction
+
+  function automatic int words_magnitude(grid_words_t words);
+    int peak = words_peak(words);
+    return (peak < 0) ? -peak : peak;
+  endfunction
+
+  // largest output residual of every record, by bin; the buffer holds the last record until the next one is well under way
+  int records_measured = 0;
+
+  always @(negedge out_clk) begin
+    grid_words_t words;
+    int bin;
+    if (records_measured != records_received) begin
+      records_measured = records_received;
+      bin = int'({record_buffer[4][0], record_buffer[5], record_buffer[6]});
+      for (int t = 0; t < NUM_TONES; t++) begin
+        words[t] = '0;
+        for (int k = 0; k < 16; k++) words[t] = {words[t][59:0], record_buffer[12 + 16 * t + k]};
+      end
+      record_magnitude[bin] = words_magnitude(words);
+      record_visits[bin]++;
+    end
+  end
+
+  function automatic int predicted_peak(int bin);
+    int updated[NUM_STREAMS];
+    if (loop_latency < 0) begin
+      fail("bench: the loop latency is not resolved, so no residual can be predicted");
+      return 0;
+    end
+    return words_peak(expected_words(loop_latency, bin, updated));
+  endfunction
+
+  function automatic int predicted_magnitude(int bin);
+    int peak = predicted_peak(bin);
+    return (peak < 0) ? -peak : peak;
+  endfunction
+
+  function automatic logic [31:0] notch_value(int threshold);
+    return {16'(threshold), 8'h00, 4'(cfg_output_shift), 4'(cfg_update_shift)};
+  endfunction
+
+  task automatic write_threshold(int threshold);
+    cfg_threshold = threshold;
+    bench.spi_write(REG_NOTCH, notch_value(threshold));
+  endtask
+
+  task automatic check_threshold(int threshold, string what);
+    bench.check_read(REG_NOTCH, notch_value(threshold), 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic move_to_bin(int bin);
+    bench.encoder_move(enc_position + (8 * bin + 4 - chip_count()), 64);
+    bench.expect_last_bin(bin);
+  endtask
+
+  // bins over the threshold keep their residual, the others shrink at every visit
+  int magnitude_before[512];
+  int visits_before[512];
+
+  function automatic void mark_visits();
+    magnitude_before = record_magnitude;
+    visits_before = record_visits;
+  endfunction
+
+  function automatic void check_visits(int first_bin, int last_bin, int first_held, string what);
+    for (int bin = first_bin; bin <= last_bin; bin++) begin
+      if (record_visits[bin] == visits_before[bin]) continue;
+      if (bin >= first_held && record_magnitude[bin] != magnitude_before[bin]) begin
+        fail($sformatf("bin %0d over the threshold: largest residual %0d after %s, %0d before", bin, record_magnitude[bin],
+                       what, magnitude_before[bin]));
+      end
+      if (bin < first_held && record_magnitude[bin] >= magnitude_before[bin]) begin
+        fail($sformatf("bin %0d within the threshold: largest residual %0d after %s, not below the %0d before", bin,
+                       record_magnitude[bin], what, magnitude_before[bin]));
+      end
+    end
+  endfunction
+
+  // one visit of a bin from the bin above, with the threshold one below or at its largest residual, and the way
+  // back up; the bench waits for each record, so that its model takes the threshold the bin took
+  task automatic wait_record(int bin, int visits);
+    int waited = 0;
+    while (record_visits[bin] == visits && waited < 8000) begin
+      bench.wait_cycles(50);
+      waited += 50;
+    end
+    if (record_visits[bin] == visits) fail($sformatf("no record for bin %0d", bin));
+  endtask
+
+  task automatic ladder_visit(int bin, bit at, output int magnitude);
+    int largest = predicted_magnitude(bin);
+    int visits;
+    write_threshold(at ? largest : largest - 1);
+    bench.write_tracker(32'h0000_03E6);
+    visits = record_visits[bin];
+    bench.encoder_move(enc_position + (8 * bin + 4 - chip_count()), 20);
+    wait_record(bin, visits);
+    magnitude = record_magnitude[bin];
+    bench.write_tracker(32'h0000_02E6);
+    visits = record_visits[bin + 1];
+    bench.encoder_move(enc_position + (8 * bin + 12 - chip_count()), 20);
+    wait_record(bin + 1, visits);
+  endtask
+
+  // one rung at another output shift, for magnitudes of 16384 and more
+  task automatic threshold_rung(int bin, int shift, string what);
+    int magnitude[2];
+    cfg_output_shift = shift;
+    for (int at = 0; at < 2; at++) ladder_visit(bin, at == 1, magnitude[at]);
+    if (magnitude[1] != magnitude[0]) begin
+      fail($sformatf("%s: bin %0d over the threshold, largest residual %0d after it, %0d before", what, bin, magnitude[1],
+                     magnitude[0]));
+    end
+    note($sformatf("%s: bin %0d at %0d", what, bin, magnitude[0]));
+    cfg_output_shift = 14;
+  endtask
+
+  // rungs of halving residuals, each visited one past the threshold and then at it, so that every bit of the
+  // comparison meets both outcomes
+  task automatic threshold_ladder(int bin, int smallest, string what);
+    int magnitude;
+    int previous = -1;
+    bit kept = 1'b0;
+    int rungs = 0;
+    while (predicted_magnitude(bin) >= smallest) begin
+      for (int at = 0; at < 2; at++) begin
+        ladder_visit(bin, at == 1, magnitude);
+        if (previous >= 0 && kept && magnitude != previous) begin
+          fail($sformatf("%s: bin %0d over the threshold, largest residual %0d after it, %0d before", what, bin, magnitude,
+                         previous));
+        end
+        if (previous >= 0 && !kept && magnitude >= previous) begin
+          fail($sformatf("%s: bin %0d at the threshold, largest residual %0d after it, not below %0d", what, bin,
+                         magnitude, previous));
+        end
+        previous = magnitude;
+        kept = (at == 0);
+      end
+      rungs++;
+    end
+    note($sformatf("%s: %0d rungs down to %0d", what, rungs, previous));
+  endtask
+
+  task automatic run_threshold();
+    int largest;
+    logic [63:0] in_bits;
+    enc_position = 0;
+    drive_encoder();
+    bench.startup(1, 32'h0000_02E6);
+    bench.wait_cycles(SETTLE_CYCLES);
+    check_threshold(0, "the start-up");
+
+    // threshold 0: bins 2 to 11 learned on three visits, as in the frozen design
+    move_to_bin(12);
+    bench.write_tracker(32'h0000_03E6);
+    move_to_bin(1);
+    bench.write_tracker(32'h0000_02E6);
+    move_to_bin(12);
+    check_threshold(0, "learning");
+
+    // a defect: tone 1 seen 45 degrees off, with a positive residual the largest
+    bench.write_tone(1, cfg_ftw[1], cfg_amplitude[1], 16'h5A82, 16'hA57E);
+    compute_model();
+    bench.wait_cycles(1500);
+
+    // backward over bins 11 to 9 one below their residual, 8 to 6 at it, 5 to 3 one above
+    bench.write_tracker(32'h0000_03E6);
+    largest = predicted_magnitude(11);
+    note($sformatf("largest residual of the defect %0d", predicted_peak(11)));
+    if (predicted_peak(8) <= 0) fail("bench: the residual at the threshold is not positive");
+    write_threshold(largest - 1);
+    check_threshold(largest - 1, "a threshold write");
+    move_to_bin(9);
+    write_threshold(predicted_magnitude(8));
+    move_to_bin(6);
+    write_threshold(predicted_magnitude(5) + 1);
+    move_to_bin(3);
+
+    // two more visits with the threshold one below the defect
+    write_threshold(largest - 1);
+    mark_visits();
+    bench.write_tracker(32'h0000_02E6);
+    move_to_bin(11);
+    check_visits(3, 11, 9, "a forward visit");
+    mark_visits();
+    bench.write_tracker(32'h0000_03E6);
+    move_to_bin(3);
+    check_visits(3, 11, 9, "a backward visit");
+
+    // the defect gone: bins that absorbed it show it with the other sign, and bins 4 and 5 lie one past and then at
+    // the threshold
+    bench.write_tone(1, cfg_ftw[1], cfg_amplitude[1], 16'h7FFF, 16'h0000);
+    compute_model();
+    bench.wait_cycles(1500);
+    largest = predicted_magnitude(4);
+    note($sformatf("largest residual after the defect %0d", predicted_peak(4)));
+    if (predicted_peak(4) >= 0 || predicted_peak(5) != predicted_peak(4)) fail("bench: bins 4 and 5 are not at a negative residual");
+    write_threshold(largest - 1);
+    bench.write_tracker(32'h0000_02E6);
+    move_to_bin(5);
+    mark_visits();
+    write_threshold(largest);
+    bench.write_tracker(32'h0000_03E6);
+    move_to_bin(3);
+    check_visits(4, 4, 4, "a visit one past a negative threshold");
+    mark_visits();
+    bench.write_tracker(32'h0000_02E6);
+    move_to_bin(5);
+    check_visits(4, 4, 512, "a visit at a negative threshold");
+
+    // a clear with the threshold set: the field returns to 0 and the background learns again
+    clear_background();
+    bench.spi_write(REG_CONTROL, control_shadow | BG_CLEAR);
+    check_threshold(0, "a BG_CLEAR write");
+    bench.wait_cycles(2000);
+    move_to_bin(9);
+    mark_visits();
+    bench.write_tracker(32'h0000_03E6);
+    move_to_bin(5);
+    check_visits(6, 8, 512, "a clear with the threshold set");
+    bench.write_tracker(32'h0000_02E6);
+
+    // index realignments: the first index, then three mismatches with the same d
+    write_threshold(1);
+    bench.encoder_move(enc_position + model::modulo(2 - enc_position, 4), 64);
+    bench.expect_last_bin(chip_bin());
+    bench.encoder_spike(8);
+    if (realign_count != 1) fail("bench: the first index did not realign");
+    check_threshold(0, "the first index");
+    bench.wait_cycles(2000);
+    move_to_bin(4);
+    write_threshold(2);
+    bench.encoder_move(enc_position + model::modulo(2 - enc_position, 4), 64);
+    bench.expect_last_bin(chip_bin());
+    bench.encoder_spike(8);
+    bench.encoder_spike(8);
+    check_threshold(2, "two index mismatches");
+    bench.encoder_spike(8);
+    if (realign_count != 2) fail("bench: three mismatches did not realign");
+    check_threshold(0, "a realignment after three mismatches");
+    bench.wait_cycles(2000);
+
+    // ladders on fresh bins, which threshold 1 keeps fresh on the way: the Q comparison with a positive residual, the
+    // I comparison with a negative one, which saturates at -32768 with an output shift of 11, and one rung of the Q
+    // comparison with a negative residual
+    write_threshold(1);
+    move_to_bin(6);
+    threshold_rung(5, 13, "Q rung");
+    threshold_ladder(5, 16, "Q ladder");
+    bench.write_tone(1, cfg_ftw[1], cfg_amplitude[1], 16'h0000, 16'h7FFF);
+    compute_model();
+    bench.wait_cycles(1500);
+    write_threshold(1);
+    move_to_bin(9);
+    threshold_rung(8, 13, "I rung");
+    cfg_output_shift = 11;
+    if (predicted_peak(8) != -32768) fail("bench: the I ladder does not go on at -32768");
+    threshold_rung(8, 11, "I rung at saturation");
+    threshold_ladder(8, 16, "I ladder");
+    bench.write_tone(1, cfg_ftw[1], cfg_amplitude[1], 16'h8001, 16'h0000);
+    compute_model();
+    bench.wait_cycles(1500);
+    write_threshold(1);
+    move_to_bin(12);
+    if (predicted_peak(11) >= 0) fail("bench: the Q rung has no negative residual");
+    threshold_rung(11, 14, "Q rung with a negative residual");
+    bench.write_tone(1, cfg_ftw[1], cfg_amplitude[1], 16'h7FFF, 16'h0000);
+    compute_model();
+    bench.wait_cycles(1500);
+
+    // datapath reset in mid-traffic: the field reads 0 and a write to it is lost, the shifts are kept
+    write_threshold(300);
+    spin_cycles_per_count = 64.0;
+    bench.wait_cycles(3000);
+    wait (in_record);
+    bench.enter_datapath_reset();
+    check_threshold(0, "DP_RESET set in mid-traffic");
+    cfg_update_shift = 2;
+    cfg_output_shift = 13;
+    bench.spi_write(REG_NOTCH, notch_value(777));
+    check_threshold(0, "a threshold write while DP_RESET is 1");
+    bin_gaps_allowed = 1'b1;
+    bench.leave_datapath_reset(OUT_ENABLE | NOTCH_ENABLE);
+    check_threshold(0, "the datapath reset release");
+    write_threshold(5000);
+    check_threshold(5000, "a threshold write after the datapath reset");
+    bench.wait_cycles(SETTLE_CYCLES + 3000);
+    spin_cycles_per_count = 0.0;
+    bench.encoder_move(enc_position + model::modulo(4 - chip_count(), 8), 64);
+    bench.expect_last_bin(chip_bin());
+    bin_gaps_allowed = 1'b0;
+
+    // the ADC capture reset and a cut frame leave the field alone
+    payload_valid_from = NEVER;
+    bench.write_control(control_shadow | ADC_RESET);
+    check_threshold(5000, "ADC_RESET set");
+    bench.write_control(control_shadow & ~ADC_RESET);
+    check_threshold(5000, "the ADC capture reset release");
+    spi_transfer({1'b0, REG_NOTCH, notch_value(0), 24'h0}, 39, in_bits);
+    check_threshold(5000, "a NOTCH frame cut after 39 bits");
+
+    // chip resets, with a read and then a write in the first frame after each
+    bench.apply_chip_reset(20);
+    fork
+      bench.monitors_after_reset();
+      begin
+        bench.wait_cycles(3);
+        #(0.5 * period_ns);
+        check_threshold(0, "the first frame after a chip reset");
+      end
+    join
+    bench.apply_chip_reset(20);
+    fork
+      bench.monitors_after_reset();
+      begin
+        bench.wait_cycles(3);
+        #(0.5 * period_ns);
+        write_threshold(9);
+      end
+    join
+    check_threshold(9, "a write in the first frame after a chip reset");
+  endtask
--- a/tb/unit/ecd_notch_tb.f
+++ b/tb/unit/ecd_notch_tb.f
@@ -1,5 +1,6 @@
 --timescale 1ps/1ps
 +define+FUNCTIONAL
++incdir+tb/unit
 rtl/ecd_pkg.sv
 rtl/ecd_clock_gate.sv
 rtl/ecd_sram_512x64.sv
--- a/tb/unit/ecd_notch_tb.sv
+++ b/tb/unit/ecd_notch_tb.sv
@@ -24,6 +24,7 @@
   logic [3:0] update_shift = 4'd4;
   logic [3:0] output_shift = 4'd8;
   logic notch_enable = 1;
+  logic [15:0] threshold = '0;
   logic ref_valid = 0;
   logic clear_request = 0;
 
@@ -151,6 +152,7 @@
     longint output_word;
     logic signed [31:0] value;
     logic signed [31:0] background;
+    bit held = threshold_exceeded(bin);
     result.bin = BIN_BITS'(bin);
     result.revolution = 16'(revolution);
     result.flags = {2'b00, notch_enable, ref_valid};
@@ -165,7 +167,7 @@
           scaled = residual_word >>> output_shift;
           output_word = saturate(longint'(scaled), 16);
           result.grid[tone][32 * coil + 16 * quadrature +: 16] = 16'(output_word);
-          if (notch_enable) begin
+          if (notch_enable && !held) begin
             step = residual_word >>> update_shift;
             model_background[2 * tone + coil][bin][quadrature] = 32'(saturate(longint'(background) + longint'(step), 32));
           end
@@ -374,6 +376,8 @@
     end
   endtask
 
+  `include "ecd_notch_threshold.svh"
+
   initial begin
     #1;
     dp_rst_n = 0;
@@ -457,6 +461,8 @@
     check_drained("turn 10");
     check_background("turn 10");
 
+    run_threshold();
+
     $display("%0d bins checked, %0d dropped during a clear", bins_checked, drops_seen);
     finish_bench();
   end
--- /dev/null
+++ b/tb/unit/ecd_notch_threshold.svh
@@ -0,0 +1,280 @@
+  // residual threshold
+
+  function automatic bit threshold_exceeded(input int bin);
+    logic signed [31:0] value;
+    logic signed [31:0] residual;
+    logic signed [31:0] scaled;
+    longint output_word;
+    if (threshold == 0) return 1'b0;
+    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
+      value = result_data[stream];
+      residual = 32'(saturate(longint'(value) - longint'(model_background[stream / 2][bin][stream % 2]), 32));
+      scaled = residual >>> output_shift;
+      output_word = saturate(longint'(scaled), 16);
+      if (output_word < 0) output_word = -output_word;
+      if (output_word > longint'(threshold)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // background accesses of the bin in flight; a clear sweep writes every memory at once and is not counted
+  int bin_reads = 0;
+  int bin_writes = 0;
+  longint bin_admitted = -1;
+  longint bin_finished = -1;
+  int latency_on = -1;
+  int latency_off = -1;
+  int threshold_bins = 0;
+  int threshold_held = 0;
+  logic [31:0] random_state = 32'h2545_F491;
+
+  always @(posedge clk) begin
+    #2;
+    if (bg_write != '1) begin
+      for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) begin
+        if (bg_enable[m] && bg_write[m]) bin_writes++;
+        if (bg_enable[m] && !bg_write[m]) bin_reads++;
+      end
+    end
+    if (bin_done && bin_finished < 0) bin_finished = cycle;
+  end
+
+  function automatic int random_below(input int limit);
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return int'(random_state % 32'(limit));
+  endfunction
+
+  // stream values that give these residuals against the model background
+  function automatic void set_residuals(input int bin, input longint residuals[NUM_STREAMS]);
+    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
+      result_data[stream] = 32'(longint'(model_background[stream / 2][bin][stream % 2]) + residuals[stream]);
+    end
+  endfunction
+
+  // the values must be set already; returns after the admission edge
+  bit release_with_bin = 1'b0;
+
+  task automatic start_bin(input int bin, input int revolution);
+    bin_result_t expected;
+    @(negedge clk);
+    if (release_with_bin) dp_rst_n = 1;
+    release_with_bin = 1'b0;
+    result_bin = BIN_BITS'(bin);
+    result_revolution = 16'(revolution);
+    result_valid = 1;
+    for (int m = 0; m < NUM_BACKGROUND_RAMS; m++) first_read[m] = -1;
+    bin_reads = 0;
+    bin_writes = 0;
+    bin_finished = -1;
+    bin_admitted = cycle;
+    expected = process_bin(bin, revolution);
+    expected.sent = cycle;
+    expected_grid.push_back(expected);
+    expected_done.push_back(expected);
+    @(negedge clk);
+    result_valid = 0;
+  endtask
+
+  // background accesses and bin_done timing as in the frozen design, updates only if expected
+  task automatic finish_bin(input string label, input bit update);
+    int waited;
+    int latency;
+    waited = 0;
+    while (bin_finished < 0 && waited < BIN_TIMEOUT) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_cycles(3);
+    threshold_bins++;
+    if (!update) threshold_held++;
+    if (bin_finished < 0) begin
+      fail($sformatf("%s: no bin_done", label));
+      return;
+    end
+    latency = int'(bin_finished - bin_admitted);
+    if (notch_enable) begin
+      if (latency_on < 0) latency_on = latency;
+      if (latency != latency_on) fail($sformatf("%s: bin_done %0d cycles after the bin, expected %0d", label, latency, latency_on));
+      if (bin_reads != 2 * NUM_BACKGROUND_RAMS) fail($sformatf("%s: %0d background reads, expected %0d", label, bin_reads, 2 * NUM_BACKGROUND_RAMS));
+    end else begin
+      if (latency_off < 0) latency_off = latency;
+      if (latency != latency_off) fail($sformatf("%s: bin_done %0d cycles after the bin, expected %0d", label, latency, latency_off));
+      if (bin_reads != NUM_BACKGROUND_RAMS) fail($sformatf("%s: %0d background reads, expected %0d", label, bin_reads, NUM_BACKGROUND_RAMS));
+    end
+    if (bin_writes != (update ? NUM_BACKGROUND_RAMS : 0)) begin
+      fail($sformatf("%s: %0d background writes, expected %0d", label, bin_writes, update ? NUM_BACKGROUND_RAMS : 0));
+    end
+  endtask
+
+  // one bin whose outputs lie within the threshold, but for one that lies `over` beyond it
+  task automatic threshold_case(input int bin, input int limit, input int position, input int sign, input int over,
+                                input int shift, input string label);
+    longint residuals[NUM_STREAMS];
+    int outputs[NUM_STREAMS];
+    for (int stream = 0; stream < NUM_STREAMS; stream++) outputs[stream] = random_below(2 * limit + 1) - limit;
+    outputs[(position + 5) % NUM_STREAMS] = limit;
+    outputs[(position + 11) % NUM_STREAMS] = -limit;
+    outputs[position] = sign * (limit + over);
+    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
+      residuals[stream] = (longint'(outputs[stream]) <<< shift) + longint'(random_below(1 << shift));
+    end
+    output_shift = 4'(shift);
+    threshold = 16'(limit);
+    set_residuals(bin, residuals);
+    start_bin(bin, 20);
+    finish_bin(label, over <= 0 && notch_enable);
+  endtask
+
+  // every output of a bin at one residual
+  task automatic uniform_case(input int bin, input longint residual, input int shift, input int limit, input bit update,
+                              input string label);
+    longint residuals[NUM_STREAMS];
+    for (int stream = 0; stream < NUM_STREAMS; stream++) residuals[stream] = residual;
+    output_shift = 4'(shift);
+    threshold = 16'(limit);
+    set_residuals(bin, residuals);
+    start_bin(bin, 21);
+    finish_bin(label, update);
+  endtask
+
+  task automatic run_threshold();
+    int limits[2] = '{21845, 10922};
+    int shifts[3] = '{0, 3, 7};
+    int flight_thresholds[4][2] = '{'{500, 0}, '{0, 500}, '{500, 1000}, '{1000, 500}};
+    int count;
+
+    // threshold 0 is the frozen rule, and so is one that no residual can exceed
+    threshold = 16'hFFFF;
+    update_shift = 4'd2;
+    output_shift = 4'd6;
+    run_turn(11);
+    check_drained("threshold 0xFFFF");
+    check_background("threshold 0xFFFF");
+    threshold = 0;
+    cleared = '0;
+    request_clear();
+    wait_clear_done("clear before the threshold cases");
+
+    // the magnitude is taken in 17 bits after the output shift and saturation
+    update_shift = 4'd3;
+    uniform_case(300, -(longint'(1) <<< 31), 0, 0, 1'b1, "-32768 with the threshold at 0");
+    uniform_case(301, -(longint'(1) <<< 31), 0, 65535, 1'b1, "-32768 against 0xFFFF");
+    uniform_case(302, -(longint'(1) <<< 31), 4, 32768, 1'b1, "-32768 against 0x8000");
+    uniform_case(303, -(longint'(1) <<< 31), 9, 32767, 1'b0, "-32768 against 0x7FFF");
+    uniform_case(304, longint'(1) <<< 30, 0, 32767, 1'b1, "32767 after saturation against 0x7FFF");
+    uniform_case(305, longint'(1) <<< 30, 2, 32766, 1'b0, "32767 after saturation against 0x7FFE");
+    uniform_case(306, 4095, 0, 4095, 1'b1, "4095 against 4095");
+    uniform_case(307, 4096, 0, 4095, 1'b0, "4096 against 4095");
+    uniform_case(308, (longint'(4095) <<< 5) + 31, 5, 4095, 1'b1, "4095 after a shift of 5");
+    uniform_case(309, -(longint'(4095) <<< 5) + 31, 5, 4095, 1'b1, "-4095 after a shift of 5");
+    uniform_case(309, -(longint'(4097) <<< 5), 5, 4095, 1'b0, "-4097 after a shift of 5");
+    uniform_case(310, 1, 0, 1, 1'b1, "1 against 1");
+    uniform_case(310, -2, 0, 1, 1'b0, "-2 against 1");
+    uniform_case(310, 2, 0, 1, 1'b0, "2 against 1");
+    uniform_case(310, -1, 0, 1, 1'b1, "-1 against 1");
+    check_drained("magnitude cases");
+    check_background("magnitude cases");
+
+    // each of the 16 outputs alone, on either side, at and one past two thresholds of alternating bits
+    count = 0;
+    for (int position = 0; position < NUM_STREAMS; position++) begin
+      for (int sign = -1; sign <= 1; sign += 2) begin
+        foreach (limits[l]) begin
+          for (int over = 0; over <= 1; over++) begin
+            update_shift = 4'(1 + count % 4);
+            threshold_case(320 + count % 8, limits[l], position, sign, over, shifts[count % 3],
+                           $sformatf("output %0d at %0d times %0d plus %0d", position, sign, limits[l], over));
+            count++;
+          end
+        end
+      end
+    end
+    check_drained("single outputs");
+    check_background("single outputs");
+
+    // notch off: the threshold changes nothing
+    notch_enable = 0;
+    threshold_case(330, 100, 3, 1, 50, 0, "notch off, over the threshold");
+    threshold_case(330, 100, 4, -1, 0, 0, "notch off, at the threshold");
+    notch_enable = 1;
+    check_drained("notch off");
+    check_background("notch off");
+
+    // a threshold write in flight takes effect from the next bin; only the last output lies between 500 and 1000
+    for (int offset = 0; offset <= latency_on + 1; offset++) begin
+      foreach (flight_thresholds[f]) begin
+        longint residuals[NUM_STREAMS];
+        int taken = flight_thresholds[f][0];
+        int written = flight_thresholds[f][1];
+        for (int stream = 0; stream < NUM_STREAMS; stream++) residuals[stream] = (stream == NUM_STREAMS - 1) ? 750 : 100;
+        output_shift = 4'd0;
+        threshold = 16'(taken);
+        set_residuals(340 + offset % 4, residuals);
+        start_bin(340 + offset % 4, 22);
+        wait_cycles(offset);
+        threshold = 16'(written);
+        finish_bin($sformatf("threshold %0d written %0d cycles after a bin that took %0d", written, offset, taken), taken != 500);
+        set_residuals(344, residuals);
+        start_bin(344, 22);
+        finish_bin($sformatf("bin after threshold %0d was written %0d cycles into the last", written, offset), written != 500);
+      end
+    end
+    check_drained("threshold writes in flight");
+    check_background("threshold writes in flight");
+
+    // a clear request zeroes the field in flight, and the bin keeps its copy
+    begin
+      longint residuals[NUM_STREAMS];
+      for (int stream = 0; stream < NUM_STREAMS; stream++) residuals[stream] = -700 - longint'(stream);
+      threshold = 16'd650;
+      set_residuals(350, residuals);
+      start_bin(350, 23);
+      wait_cycles(3);
+      cleared = '0;
+      clear_request = 1;
+      @(negedge clk);
+      clear_request = 0;
+      threshold = 0;
+      finish_bin("clear during a bin over the threshold", 1'b0);
+      wait_clear_done("clear during a bin over the threshold");
+      check_cleared("clear during a bin over the threshold");
+      check_background("clear during a bin over the threshold");
+    end
+
+    // datapath reset during a bin over the threshold, and a bin in the first cycle after it
+    begin
+      longint residuals[NUM_STREAMS];
+      for (int stream = 0; stream < NUM_STREAMS; stream++) residuals[stream] = (stream == 9) ? 900 : 5;
+      output_shift = 4'd0;
+      threshold = 16'd800;
+      set_residuals(360, residuals);
+      start_bin(360, 24);
+      wait_cycles(8);
+      dp_rst_n = 0;
+      expected_grid.delete();
+      expected_done.delete();
+      wait_cycles(3);
+      release_with_bin = 1'b1;
+      threshold = 0;
+      set_residuals(361, residuals);
+      start_bin(361, 24);
+      finish_bin("first bin after a datapath reset, threshold 0", 1'b1);
+      threshold = 16'd800;
+      set_residuals(361, residuals);
+      start_bin(361, 24);
+      finish_bin("second bin after a datapath reset, over the threshold", 1'b0);
+      dp_rst_n = 0;
+      wait_cycles(3);
+      release_with_bin = 1'b1;
+      set_residuals(362, residuals);
+      start_bin(362, 24);
+      finish_bin("first bin after a datapath reset, over the threshold", 1'b0);
+      threshold = 0;
+      check_drained("datapath reset");
+      check_background("datapath reset");
+    end
+
+    $display("threshold: %0d bins, %0d left their background as it was", threshold_bins, threshold_held);
+  endtask
--- /dev/null
+++ b/tb/threshold_mutants.rst
@@ -0,0 +1,39 @@
+Threshold mutants outside the chip bench's reach
+================================================
+
+The chip bench reaches the residual threshold only through the pins. A few faults in its logic leave every pin
+as it was in any run that the bench can make, and they are argued here rather than tested. Where the behaviour can
+still be checked, the notch unit bench checks it.
+
+Two of them survived sign-off mutant runs on the patched sources (seeds 5 and 11, with every module but the notch,
+the register file and the core kept free of mutants). The others were tried as faults made by hand in a copy of
+the patched RTL, and every run of the chip bench still passed.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Fault
+     - Why the pins cannot show it
+     - Checked instead by
+   * - The bin's copy of ``THRESHOLD`` is loaded in other cycles than at the bin's admission (``accept`` stuck at 1
+       or inverted as the load condition of ``threshold_bin``)
+     - The copy differs from the field only when a write lands while a bin is in flight. The interface document
+       gives no cycle count from an encoder edge or an SPI frame to a bin's admission, so no run can place a write
+       inside a bin, and the bench writes the field only with the encoder at rest. A clear request that zeroes the
+       field in flight is followed by a sweep that erases whatever the bin wrote. The shifts' copy of the frozen
+       design is out of reach for the same reason.
+     - notch unit bench: writes between 0, 500 and 1000 in every cycle of a bin's flight
+   * - A ``NOTCH`` write wins over a clear request in the same cycle
+     - Only an index realignment can meet a ``NOTCH`` write in one cycle, because the other requests are writes
+       themselves. No cycle count from the index at the pad to the clear request is specified, so the bench cannot
+       tell the shared cycle from the next one.
+     - none
+   * - The ``CONTROL`` write that sets ``DP_RESET`` does not clear the field in its own cycle
+     - ``DP_RESET`` clears the field one cycle later. No read can land in that cycle, and the datapath reset that
+       follows at once clears any bin that the notch took in it.
+     - none
+   * - The field resets to a value other than 0, or the copy or the exceeded flag loses its reset
+     - The release of every chip reset is also a datapath reset release, which requests a background clear, so the
+       field is 0 before any frame can read it. The copy and the flag are loaded and cleared at every admission,
+       before they are used.
+     - none needed

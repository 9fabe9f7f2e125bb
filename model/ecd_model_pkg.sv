package ecd_model_pkg;

  localparam int NUM_TONES = ecd_pkg::NUM_TONES;
  localparam int NUM_STREAMS = 4 * NUM_TONES;
  localparam int DECIMATION = 64;
  localparam int RECORD_NIBBLES = 16 + 16 * NUM_TONES;
  localparam logic [15:0] RECORD_SYNC = 16'hAC35;

  typedef logic [31:0] phase_t;
  typedef int stream_values_t[NUM_STREAMS];
  typedef logic [63:0] grid_words_t[NUM_TONES];
  typedef logic [3:0] record_t[RECORD_NIBBLES];

  typedef class cic_filter;

  // pure functions, kept in a class so that simulators compile them once
  class model;

    // saturation and wrap

    static function longint saturate(longint value, int bits);
      longint high = (longint'(1) <<< (bits - 1)) - 1;
      longint low = -(longint'(1) <<< (bits - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    static function int sat32(longint value);
      return int'(saturate(value, 32));
    endfunction

    static function int sat16(longint value);
      return int'(saturate(value, 16));
    endfunction

    static function int modulo(int value, int n);
      return ((value % n) + n) % n;
    endfunction

    static function longint wrap42(longint value);
      logic [41:0] bits = value[41:0];
      return longint'(signed'(bits));
    endfunction

    // sine table, built on first use

    static int sine_table[256];
    static bit sine_table_ready = 1'b0;

    static function void build_sine_table();
      for (int i = 0; i < 256; i++) begin
        real angle = 2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0;
        sine_table[i] = $rtoi(32767.0 * $sin(angle) + 0.5);
      end
      sine_table_ready = 1'b1;
    endfunction

    static function int sine(phase_t phase);
      int index = int'(phase[29:22]);
      if (!sine_table_ready) build_sine_table();
      case (phase[31:30])
        2'd0: return sine_table[index];
        2'd1: return sine_table[255 - index];
        2'd2: return -sine_table[index];
        default: return -sine_table[255 - index];
      endcase
    endfunction

    static function int cosine(phase_t phase);
      return sine(phase + 32'h4000_0000);
    endfunction

    // NCO phase of slot s

    static function phase_t nco_phase(logic [31:0] ftw, longint slot);
      logic [63:0] product = 64'(ftw) * 64'(slot);
      return product[31:0];
    endfunction

    // excitation word

    static function int dac_word(phase_t phases[NUM_TONES], logic [15:0] amplitudes[NUM_TONES]);
      longint sum = 0;
      for (int t = 0; t < NUM_TONES; t++) begin
        sum += longint'(amplitudes[t]) * longint'(sine(phases[t]));
      end
      return int'(saturate((sum + (longint'(1) <<< 17)) >>> 18, 14));
    endfunction

    static function int dac_of_slot(logic [31:0] ftw[NUM_TONES], logic [15:0] amplitudes[NUM_TONES],
                                       longint slot);
      phase_t phases[NUM_TONES];
      for (int t = 0; t < NUM_TONES; t++) phases[t] = nco_phase(ftw[t], slot);
      return dac_word(phases, amplitudes);
    endfunction

    // mixers, 24-bit products

    static function longint mix_i(int sample, phase_t phase);
      return (longint'(sample) * longint'(cosine(phase)) + 32) >>> 6;
    endfunction

    static function longint mix_q(int sample, phase_t phase);
      return (-(longint'(sample) * longint'(sine(phase))) + 32) >>> 6;
    endfunction


    // reference rotation

    static function void rotate(int i_in, int q_in, logic [15:0] ref_cos, logic [15:0] ref_sin,
                                   output int i_out, output int q_out);
      longint rc = longint'(signed'(ref_cos));
      longint rs = longint'(signed'(ref_sin));
      i_out = sat32((longint'(i_in) * rc - longint'(q_in) * rs + (longint'(1) <<< 14)) >>> 15);
      q_out = sat32((longint'(i_in) * rs + longint'(q_in) * rc + (longint'(1) <<< 14)) >>> 15);
    endfunction

    static function int stream_index(int tone, int coil, int quadrature);
      return 4 * tone + 2 * coil + quadrature;
    endfunction

    // frontend from slot 0 with a sample table that repeats every 64 slots; returns the rotated
    // outputs of decimation number `decimations - 1`
    static function stream_values_t frontend_block(logic [31:0] ftw[NUM_TONES], logic [15:0] ref_cos[NUM_TONES],
                                                      logic [15:0] ref_sin[NUM_TONES], int coil0[DECIMATION],
                                                      int coil1[DECIMATION], int decimations);
      cic_filter filters[NUM_STREAMS];
      int outputs[NUM_STREAMS];
      stream_values_t rotated;
      for (int k = 0; k < NUM_STREAMS; k++) filters[k] = new();
      for (longint s = 0; s < longint'(decimations) * DECIMATION; s++) begin
        for (int t = 0; t < NUM_TONES; t++) begin
          phase_t phase = nco_phase(ftw[t], s);
          filters[stream_index(t, 0, 0)].slot(mix_i(coil0[s % DECIMATION], phase));
          filters[stream_index(t, 0, 1)].slot(mix_q(coil0[s % DECIMATION], phase));
          filters[stream_index(t, 1, 0)].slot(mix_i(coil1[s % DECIMATION], phase));
          filters[stream_index(t, 1, 1)].slot(mix_q(coil1[s % DECIMATION], phase));
        end
        if (s % DECIMATION == DECIMATION - 1) begin
          for (int k = 0; k < NUM_STREAMS; k++) outputs[k] = filters[k].decimate();
        end
      end
      for (int t = 0; t < NUM_TONES; t++) begin
        for (int c = 0; c < 2; c++) begin
          rotate(outputs[stream_index(t, c, 0)], outputs[stream_index(t, c, 1)], ref_cos[t], ref_sin[t],
                 rotated[stream_index(t, c, 0)], rotated[stream_index(t, c, 1)]);
        end
      end
      return rotated;
    endfunction

    // DAC words of one period and the steady stream values for every echo delay: coil 0 gets the
    // excitation of `delay` slots before, coil 1 that of `delay + 1` slots before
    static function void echo_table(logic [31:0] ftw[NUM_TONES], logic [15:0] amplitudes[NUM_TONES],
                                    logic [15:0] ref_cos[NUM_TONES], logic [15:0] ref_sin[NUM_TONES],
                                    output int dac_period[DECIMATION],
                                    output int values[DECIMATION][NUM_STREAMS]);
      int coil0[DECIMATION];
      int coil1[DECIMATION];
      stream_values_t block;
      for (int s = 0; s < DECIMATION; s++) dac_period[s] = dac_of_slot(ftw, amplitudes, s);
      for (int delay = 0; delay < DECIMATION; delay++) begin
        for (int s = 0; s < DECIMATION; s++) begin
          coil0[s] = dac_period[modulo(s - delay, DECIMATION)];
          coil1[s] = dac_period[modulo(s - delay - 1, DECIMATION)];
        end
        block = frontend_block(ftw, ref_cos, ref_sin, coil0, coil1, 4);
        for (int k = 0; k < NUM_STREAMS; k++) values[delay][k] = block[k];
      end
    endfunction

    // resampler

    static function int interpolate(int previous, int next, int fraction);
      longint difference = longint'(next) - longint'(previous);
      return sat32(longint'(previous) + ((difference * fraction) >>> 6));
    endfunction

    // notch

    static function int notch_residual(int value, int background);
      return sat32(longint'(value) - longint'(background));
    endfunction

    static function int notch_update(int background, int residual, int update_shift);
      return sat32(longint'(background) + longint'(residual >>> update_shift));
    endfunction

    static function int notch_output(int residual, int output_shift);
      return sat16(longint'(residual >>> output_shift));
    endfunction

    static function logic [63:0] grid_word(int out_i0, int out_q0, int out_i1, int out_q1);
      return {out_q1[15:0], out_i1[15:0], out_q0[15:0], out_i0[15:0]};
    endfunction

    // CRC-16, polynomial 0x1021, initial 0xFFFF, MSB first

    static function logic [15:0] crc16_nibble(logic [15:0] crc, logic [3:0] nibble);
      for (int b = 3; b >= 0; b--) begin
        logic feedback = crc[15] ^ nibble[b];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
      return crc;
    endfunction

    // CRC over nibbles 4 to RECORD_NIBBLES - 5 of a record
    static function logic [15:0] record_crc(record_t nibbles);
      logic [15:0] crc = 16'hFFFF;
      for (int n = 4; n < RECORD_NIBBLES - 4; n++) crc = crc16_nibble(crc, nibbles[n]);
      return crc;
    endfunction

    static function record_t build_record(logic [8:0] bin, logic [15:0] revolution, logic [3:0] flags,
                                             grid_words_t words);
      record_t nibbles;
      logic [11:0] bin_field = {3'b000, bin};
      logic [15:0] crc;
      int n = 0;
      for (int k = 3; k >= 0; k--) nibbles[n++] = RECORD_SYNC[4*k +: 4];
      for (int k = 2; k >= 0; k--) nibbles[n++] = bin_field[4*k +: 4];
      for (int k = 3; k >= 0; k--) nibbles[n++] = revolution[4*k +: 4];
      nibbles[n++] = flags;
      for (int t = 0; t < NUM_TONES; t++) begin
        for (int k = 15; k >= 0; k--) nibbles[n++] = words[t][4*k +: 4];
      end
      for (int k = 0; k < 4; k++) nibbles[n + k] = 4'd0;
      crc = record_crc(nibbles);
      for (int k = 3; k >= 0; k--) nibbles[n++] = crc[4*k +: 4];
      return nibbles;
    endfunction

  endclass

  // third-order CIC, decimation 64, 42-bit registers

  class cic_filter;
    longint integrator1;
    longint integrator2;
    longint integrator3;
    longint saved_value;
    longint saved_comb1;
    longint saved_comb2;

    function new();
      clear();
    endfunction

    function void clear();
      integrator1 = 0;
      integrator2 = 0;
      integrator3 = 0;
      saved_value = 0;
      saved_comb1 = 0;
      saved_comb2 = 0;
    endfunction

    function void slot(longint sample);
      integrator3 = model::wrap42(integrator3 + integrator2);
      integrator2 = model::wrap42(integrator2 + integrator1);
      integrator1 = model::wrap42(integrator1 + sample);
    endfunction

    function int decimate();
      longint value = integrator3;
      longint comb1 = model::wrap42(value - saved_value);
      longint comb2 = model::wrap42(comb1 - saved_comb1);
      longint comb3 = model::wrap42(comb2 - saved_comb2);
      saved_value = value;
      saved_comb1 = comb1;
      saved_comb2 = comb2;
      return int'(comb3 >>> 10);
    endfunction
  endclass

endpackage

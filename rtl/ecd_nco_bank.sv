module ecd_nco_bank
  import ecd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [NUM_TONES-1:0]                 tone_active,
  input  logic [NUM_TONES-1:0][PHASE_BITS-1:0] frequency_word,
  output logic [9:0]                           angle
);

  logic [NUM_TONES-1:0][PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] selected_word;
  logic [PHASE_BITS-1:0] next_phase;

  // the phases circulate, so tone t sits at the head in the slot's tone cycle t
  always_comb begin
    selected_word = '0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone_active[t]) begin
        selected_word = selected_word | frequency_word[t];
      end
    end
  end

  assign next_phase = phase[0] + selected_word;
  assign angle = phase[0][PHASE_BITS-1 -: 10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (|tone_active) begin
      phase <= {next_phase, phase[NUM_TONES-1:1]};
    end
  end

endmodule

module ecd_frontend_registers
  import ecd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 cfg_rst_n,
  input  logic                                 cfg_write,
  input  logic                                 cfg_read,
  input  logic [CFG_ADDR_BITS-1:0]             cfg_addr,
  input  logic [DATA_BITS-1:0]                 cfg_wdata,
  output logic [DATA_BITS-1:0]                 cfg_rdata,
  output logic [NUM_TONES-1:0][PHASE_BITS-1:0] frequency_word,
  output logic [NUM_TONES-1:0][15:0]           amplitude,
  output logic [NUM_TONES-1:0][DATA_BITS-1:0]  reference
);

  localparam logic [CFG_ADDR_BITS-1:0] FTW_BASE = 6'h00;
  localparam logic [CFG_ADDR_BITS-1:0] AMPLITUDE_BASE = 6'h04;
  localparam logic [CFG_ADDR_BITS-1:0] REFERENCE_BASE = 6'h08;
  localparam logic [CFG_ADDR_BITS-1:0] FRONTEND_ID_ADDRESS = 6'h0C;
  localparam logic [DATA_BITS-1:0] REFERENCE_RESET = 32'h0000_7FFF;

  logic [DATA_BITS-1:0] read_value;

  // one register of each kind per tone
  for (genvar t = 0; t < NUM_TONES; t++) begin : gen_tone
    always_ff @(posedge clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        frequency_word[t] <= '0;
        amplitude[t] <= '0;
        reference[t] <= REFERENCE_RESET;
      end else if (cfg_write) begin
        if (cfg_addr == FTW_BASE + 6'(t)) begin
          frequency_word[t] <= cfg_wdata;
        end
        if (cfg_addr == AMPLITUDE_BASE + 6'(t)) begin
          amplitude[t] <= cfg_wdata[15:0];
        end
        if (cfg_addr == REFERENCE_BASE + 6'(t)) begin
          reference[t] <= cfg_wdata;
        end
      end
    end
  end

  // missing tones and unlisted addresses read zero
  always_comb begin
    read_value = '0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (cfg_addr == FTW_BASE + 6'(t)) begin
        read_value = frequency_word[t];
      end
      if (cfg_addr == AMPLITUDE_BASE + 6'(t)) begin
        read_value = {16'd0, amplitude[t]};
      end
      if (cfg_addr == REFERENCE_BASE + 6'(t)) begin
        read_value = reference[t];
      end
    end
    if (cfg_addr == FRONTEND_ID_ADDRESS) begin
      read_value = DATA_BITS'(NUM_TONES);
    end
  end

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_read) begin
      cfg_rdata <= read_value;
    end
  end

endmodule

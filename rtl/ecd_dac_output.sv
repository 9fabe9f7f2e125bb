module ecd_dac_output
  import ecd_pkg::*;
(
  input  logic                clk,
  input  logic                dp_rst_n,
  input  logic                exc_valid,
  input  logic [DAC_BITS-1:0] exc_data,
  input  logic                smp_div_clk,
  input  logic                smp_rst_n,
  output logic [DAC_BITS-1:0] dac_d
);

  logic [DAC_BITS-1:0] excitation;

  // the word must not change on the core edge that raises smp_div_clk, so exc_valid stays out of
  // the last slot cycle
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      excitation <= '0;
    end else if (exc_valid) begin
      excitation <= exc_data;
    end
  end

  // pad register
  always_ff @(posedge smp_div_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dac_d <= '0;
    end else begin
      dac_d <= excitation;
    end
  end

endmodule

module ecd_output_register (
  input  logic       out_div_clk,
  input  logic       out_rst_n,
  input  logic [3:0] out_nibble,
  output logic [3:0] out_d
);

  always_ff @(posedge out_div_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      out_d <= '0;
    end else begin
      out_d <= out_nibble;
    end
  end

endmodule

module ecd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in test mode the pad drives the reset directly
  ecd_reset_bypass u_bypass (
    .functional_rst_n(stage2),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

endmodule

module ecd_reset_bypass (
  input  logic functional_rst_n,
  input  logic pad_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  sg13g2_mux2_2 u_cell (
    .A0(functional_rst_n),
    .A1(pad_rst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule

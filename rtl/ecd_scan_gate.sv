module ecd_scan_gate (
  input  logic chain_end,
  input  logic test_mode,
  output logic scan_out
);

  (* keep *) sg13g2_and2_1 u_cell (
    .A(chain_end),
    .B(test_mode),
    .X(scan_out)
  );

endmodule

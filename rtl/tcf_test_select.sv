// Test-mode select of a reset, kit cell behind a wrapper
module tcf_test_select (
  input  logic normal,
  input  logic test,
  input  logic test_mode,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (normal),
    .A1 (test),
    .S  (test_mode),
    .X  (out)
  );

endmodule

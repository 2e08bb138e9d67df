// Isolation gate clamping to 0 while iso_n is low
module tcf_iso_low (
  input  logic data,
  input  logic iso_n,
  output logic out
);

  sg13g2_and2_1 u_cell (
    .A(data),
    .B(iso_n),
    .X(out)
  );

endmodule

// Isolation gate clamping to 0 while iso_en is high
module tcf_iso_low (
  input  logic data,
  input  logic iso_en,
  output logic out
);

  logic pass;

  assign pass = ~iso_en;

  sg13g2_and2_1 u_cell (
    .A(data),
    .B(pass),
    .X(out)
  );

endmodule

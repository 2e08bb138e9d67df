// Two gates in a loop
module loop (a, y);
 input a;
 output y;
 wire w;
 sg13g2_nand2_1 u_first (.A(a), .B(y), .Y(w));
 sg13g2_inv_1 u_second (.A(w), .Y(y));
endmodule

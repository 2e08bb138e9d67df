// Two gates in a row
module loop (a, y);
 input a;
 output y;
 wire w;
 sg13g2_nand2_1 u_first (.A(a), .B(a), .Y(w));
 sg13g2_inv_1 u_second (.A(w), .Y(y));
endmodule

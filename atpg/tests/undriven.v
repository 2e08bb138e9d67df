// A net without a driver feeds a cell
module undriven (a, y);
 input a;
 output y;
 wire floating;
 sg13g2_nand2_1 u_nand (.A(a), .B(floating), .Y(y));
endmodule

// A cell the kit has
module unknown (a, y);
 input a;
 output y;
 sg13g2_inv_1 u_foo (.A(a), .Y(y));
endmodule

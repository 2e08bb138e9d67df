// A cell the kit does not have
module unknown (a, y);
 input a;
 output y;
 sg13g2_foo_1 u_foo (.A(a), .Y(y));
endmodule

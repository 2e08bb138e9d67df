// Two cells drive one net
module drivers (a, y);
 input a;
 output y;
 sg13g2_inv_1 u_one (.A(a), .Y(y));
 sg13g2_buf_1 u_two (.A(a), .X(y));
endmodule

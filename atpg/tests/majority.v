// Majority of a, b and c: no term is redundant
module consensus (a, b, c, y);
 input a;
 input b;
 input c;
 output y;
 wire a_n;
 wire ab;
 wire ac;
 wire bc;
 sg13g2_buf_1 u_inv (.A(a), .X(a_n));
 sg13g2_and2_1 u_ab (.A(a), .B(b), .X(ab));
 sg13g2_and2_1 u_ac (.A(a_n), .B(c), .X(ac));
 sg13g2_and2_1 u_bc (.A(b), .B(c), .X(bc));
 sg13g2_or3_1 u_or (.A(ab), .B(ac), .C(bc), .X(y));
endmodule

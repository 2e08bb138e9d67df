// The memory replaced by a port: nothing is an X source
module xsource (clk, x, w, y, z, q);
 input clk;
 input x;
 input w;
 output y;
 output z;
 input q;
 wire w_buf;
 wire [31:0] dout;
 wire lo;
 sg13g2_buf_1 u_wbuf (.A(w), .X(w_buf));
 sg13g2_tielo u_tie (.L_LO(lo));
 sg13g2_and2_1 u_macro (.A(w_buf), .B(lo), .X(dout[1]));
 sg13g2_and2_1 u_and (.A(q), .B(x), .X(y));
 sg13g2_and2_1 u_z (.A(x), .B(w), .X(z));
endmodule

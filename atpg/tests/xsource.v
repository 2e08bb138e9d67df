// Memory read data seen at an output, write data seen only through the memory
module xsource (clk, x, w, y, z);
 input clk;
 input x;
 input w;
 output y;
 output z;
 wire w_buf;
 wire [31:0] dout;
 wire lo;
 sg13g2_buf_1 u_wbuf (.A(w), .X(w_buf));
 sg13g2_tielo u_tie (.L_LO(lo));
 RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (.A_CLK(clk), .A_DIN({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo,
     lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, w_buf}), .A_DOUT(dout), .B_CLK(clk));
 sg13g2_and2_1 u_and (.A(dout[0]), .B(x), .X(y));
 sg13g2_and2_1 u_z (.A(x), .B(w), .X(z));
endmodule

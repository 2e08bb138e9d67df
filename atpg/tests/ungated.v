// One scan flop on the free clock, its clock gate unused
module gated (clk, rst_n, scan_en, scan_in, en, d, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input en;
 input d;
 output scan_out;
 wire en_buf;
 wire gclk;
 sg13g2_buf_1 u_en (.A(en), .X(en_buf));
 sg13g2_slgcp_1 u_gate (.GATE(en_buf), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
 sg13g2_sdfrbpq_1 \state$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(scan_out));
endmodule

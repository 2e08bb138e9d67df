// One scan flop cleared by the reset port
module reset (clk, rst_n, scan_en, scan_in, d, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input d;
 output scan_out;
 sg13g2_sdfrbpq_1 \state$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(scan_out));
endmodule

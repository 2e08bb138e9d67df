// The clock passes through a NAND gate to a flop
module clocklogic (clk, en, scan_en, scan_in, rst_n, d, scan_out);
 input clk;
 input en;
 input scan_en;
 input scan_in;
 input rst_n;
 input d;
 output scan_out;
 wire gclk;
 sg13g2_nand2_1 u_clock_nand (.A(clk), .B(en), .Y(gclk));
 sg13g2_sdfrbpq_1 \state$_DFF_PN0_  (.CLK(gclk), .D(d), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(scan_out));
endmodule

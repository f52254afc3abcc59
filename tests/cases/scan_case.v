module scan_good (clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire c_q;
 wire clk_late;

 // b sits one clock buffer behind a, as after a clock tree, and must still take a's old value
 sg13g2_buf_1 late (.A(clk), .X(clk_late));
 sg13g2_sdfrbpq_1 a (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a_q));
 sg13g2_sdfrbpq_1 b (.CLK(clk_late), .D(a_q), .RESET_B(rst_n), .SCD(a_q), .SCE(scan_en), .Q(b_q));
 sg13g2_buf_1 out0 (.A(b_q), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 c (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(c_q));
 sg13g2_buf_1 out1 (.A(c_q), .X(scan_out[1]));
endmodule

module scan_bad (clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire c_q;

 sg13g2_sdfrbpq_1 a (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a_q));
 sg13g2_sdfrbpq_1 b (.CLK(clk), .D(a_q), .RESET_B(rst_n), .SCD(d), .SCE(scan_en), .Q(b_q));
 sg13g2_buf_1 out0 (.A(b_q), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 c (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(c_q));
 sg13g2_inv_1 out1 (.A(c_q), .Y(scan_out[1]));
endmodule

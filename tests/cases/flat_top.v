module case_top (clk, din, dout);
 input clk;
 input din;
 output dout;

 wire clk_leaf;
 wire hi;
 wire launch_q;
 wire part_q;

 sg13g2_tiehi tie (.L_HI(hi));
 sg13g2_buf_4 clkbuf (.A(clk), .X(clk_leaf));
 sg13g2_dfrbpq_1 launch (.CLK(clk_leaf), .D(din), .RESET_B(hi), .Q(launch_q));
 case_part u_part0 (.clk(clk), .d(launch_q), .q(part_q));
 sg13g2_dfrbpq_1 capture (.CLK(clk_leaf), .D(part_q), .RESET_B(hi), .Q(dout));
endmodule

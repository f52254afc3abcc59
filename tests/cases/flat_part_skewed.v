module case_part (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_leaf;
 wire clk_late1;
 wire clk_late2;
 wire clk_late3;
 wire clk_late4;
 wire clk_late5;
 wire clk_late6;
 wire hi;
 wire first_q;
 wire mid;

 sg13g2_tiehi tie (.L_HI(hi));
 sg13g2_buf_4 clkbuf (.A(clk), .X(clk_leaf));
 sg13g2_buf_1 late1 (.A(clk_leaf), .X(clk_late1));
 sg13g2_buf_1 late2 (.A(clk_late1), .X(clk_late2));
 sg13g2_buf_1 late3 (.A(clk_late2), .X(clk_late3));
 sg13g2_buf_1 late4 (.A(clk_late3), .X(clk_late4));
 sg13g2_buf_1 late5 (.A(clk_late4), .X(clk_late5));
 sg13g2_buf_1 late6 (.A(clk_late5), .X(clk_late6));
 sg13g2_dfrbpq_1 first (.CLK(clk_leaf), .D(d), .RESET_B(hi), .Q(first_q));
 sg13g2_buf_1 logic_buf (.A(first_q), .X(mid));
 sg13g2_dfrbpq_1 second (.CLK(clk_late6), .D(mid), .RESET_B(hi), .Q(q));
endmodule

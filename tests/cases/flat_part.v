module case_part (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_leaf;
 wire hi;
 wire first_q;
 wire mid;

 sg13g2_tiehi tie (.L_HI(hi));
 sg13g2_buf_4 clkbuf (.A(clk), .X(clk_leaf));
 sg13g2_dfrbpq_1 first (.CLK(clk_leaf), .D(d), .RESET_B(hi), .Q(first_q));
 sg13g2_buf_1 logic_buf (.A(first_q), .X(mid));
 sg13g2_dfrbpq_1 second (.CLK(clk_leaf), .D(mid), .RESET_B(hi), .Q(q));
endmodule

// Clock gate on the library's latch-based gating cell with a test enable.
module trf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan_en, so that every gated flop shifts
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

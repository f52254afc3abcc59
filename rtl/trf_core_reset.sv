// Core reset synchronizer: the pin is synchronized on both edges, and the memories stop a cycle before the registers clear.
module trf_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic request_n,   // low: memory enables off, registers clear one cycle later
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // An SRAM whose address or enable changes between clock edges can lose stored words, so the reset
  // asserts on the clock as well and no memory pin ever moves outside an edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan drives the reset straight from the pin, so that it is controllable.
  assign request_n = test_mode ? rst_n_in : stage2;
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule

// One-cycle delay from a partition's reset request to the reset of its registers.
module trf_reset_delay (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic delayed;

  always_ff @(posedge clk) begin
    delayed <= request_n;
  end

  assign rst_n_out = test_mode ? request_n : delayed;

endmodule

// Capture register for one partition's best four candidates.
module trf_top_capture
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      capture,     // cycle 38
  input  logic                      cand_valid,
  input  logic [BEST*CAND_BITS-1:0] cand_data,
  output logic                      list_valid,
  output logic [BEST*CAND_BITS-1:0] list
);

  logic capture_clk;

  trf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    list <= cand_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else if (capture) begin
      list_valid <= cand_valid;
    end
  end

endmodule

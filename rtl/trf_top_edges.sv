// Mask-edge exchange between neighbouring partitions through one register.
module trf_top_edges
  import trf_pkg::*;
(
  input  logic                       clk,
  input  logic [PARTS*EDGE_BITS-1:0] edge_lo_out,  // partition p at bits 45p and up
  input  logic [PARTS*EDGE_BITS-1:0] edge_hi_out,
  output logic [PARTS*EDGE_BITS-1:0] edge_lo_in,
  output logic [PARTS*EDGE_BITS-1:0] edge_hi_in
);

  logic [(PARTS-1)*EDGE_BITS-1:0] upward;    // edge_hi_out of partitions 0 to 2
  logic [(PARTS-1)*EDGE_BITS-1:0] downward;  // edge_lo_out of partitions 1 to 3

  always_ff @(posedge clk) begin
    upward <= edge_hi_out[(PARTS-1)*EDGE_BITS-1:0];
    downward <= edge_lo_out[PARTS*EDGE_BITS-1:EDGE_BITS];
  end

  // Partition 0 sees nothing below and partition 3 nothing above.
  assign edge_lo_in = {upward, {EDGE_BITS{1'b0}}};
  assign edge_hi_in = {{EDGE_BITS{1'b0}}, downward};

endmodule

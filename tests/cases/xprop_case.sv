module xprop_good (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic road_valid
);
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) road_valid <= 1'b0;
    else road_valid <= start;
endmodule

module xprop_bad (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic road_valid
);
  logic held;

  always_ff @(posedge clk)
    if (start) held <= 1'b1;

  assign road_valid = held;
endmodule

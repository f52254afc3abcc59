// Dictionary read register, slot check and match compare of one partition.
module trf_part_slots
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dict_capture,        // the banks were read in the last cycle
  input  logic [63:0] dict0_rdata,
  input  logic [63:0] dict1_rdata,
  output logic [63:0] dict0_word,
  output logic [63:0] dict1_word,
  input  logic        window_valid,
  input  logic [4:0]  window_position,
  input  logic [1:0]  window_slope,
  input  logic        window_near1,
  input  logic [63:0] window_near,
  input  logic [2:0]  match_threshold,
  output logic        match_valid,
  output logic [4:0]  match_position,
  output logic [1:0]  match_slope,
  output logic [7:0]  match_found,         // road r matched
  output logic [20:0] match_rank,          // matches before road r at bit 3(r-1), roads 1 to 7
  output logic [3:0]  match_total,
  output logic [23:0] match_count,         // superlayer count of road r at bit 3r
  output logic [63:0] match_class          // road class of road r at bit 8r
);

  localparam int ROADS = ROADS_PER_ANCHOR;

  // DICTIONARY READ REGISTER
  logic dict_clk;

  trf_clock_gate u_dict_gate (
    .clk         (clk),
    .enable      (dict_capture),
    .test_enable (scan_en),
    .gated_clk   (dict_clk)
  );

  always_ff @(posedge dict_clk) begin
    dict0_word <= dict0_rdata;
    dict1_word <= dict1_rdata;
  end

  // SLOT SELECT
  logic [4*ROADS-1:0] near_hits;   // superlayers 2 to 5 of road r at bit 4r
  logic [8*ROADS-1:0] road_classes;

  always_comb begin
    logic [15:0] road;
    logic [3:0]  middle;
    logic [3:0]  outer;
    for (int r = 0; r < ROADS; r++) begin
      if (r < ROADS_PER_WORD) begin
        road = dict0_word[16*r +: 16];
      end else begin
        road = dict1_word[16*(r-ROADS_PER_WORD) +: 16];
      end
      // signed offset -8..7 becomes window slot 0..15
      middle = road[3:0] ^ 4'b1000;
      outer = road[7:4] ^ 4'b1000;
      near_hits[4*r + 0] = window_near[{2'd0, middle}];
      near_hits[4*r + 1] = window_near[{2'd1, middle}];
      near_hits[4*r + 2] = window_near[{2'd2, outer}];
      near_hits[4*r + 3] = window_near[{2'd3, outer}];
      road_classes[8*r +: 8] = road[15:8];
    end
  end

  logic               slot_clk;
  logic               slot_valid;
  logic [4:0]         slot_position;
  logic [1:0]         slot_slope;
  logic               slot_near1;
  logic [4*ROADS-1:0] slot_hits;
  logic [8*ROADS-1:0] slot_classes;

  trf_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_position <= window_position;
    slot_slope <= window_slope;
    slot_near1 <= window_near1;
    slot_hits <= near_hits;
    slot_classes <= road_classes;
  end

  // COUNT AND COMPARE
  logic [ROADS-1:0]   found;
  logic [3*ROADS-1:0] count;

  always_comb begin
    logic [2:0] superlayers;
    for (int r = 0; r < ROADS; r++) begin
      // the anchor counts as one superlayer
      superlayers = 3'd1 + 3'(slot_near1);
      for (int s = 0; s < 4; s++) begin
        superlayers = superlayers + 3'(slot_hits[4*r + s]);
      end
      count[3*r +: 3] = superlayers;
      found[r] = (|slot_classes[8*r +: 8]) & (superlayers >= match_threshold);
    end
  end

  // ranks in road order for the queue
  logic [20:0] rank;
  logic [3:0]  total;

  always_comb begin
    logic [3:0] seen;
    seen = 4'(found[0]);
    for (int r = 1; r < ROADS; r++) begin
      rank[3*(r-1) +: 3] = seen[2:0];
      seen = seen + 4'(found[r]);
    end
    total = seen;
  end

  logic match_clk;

  trf_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_position <= slot_position;
    match_slope <= slot_slope;
    match_found <= found;
    match_rank <= rank;
    match_total <= total;
    match_count <= count;
    match_class <= slot_classes;
  end

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      slot_valid <= window_valid;
      match_valid <= slot_valid;
    end
  end

endmodule

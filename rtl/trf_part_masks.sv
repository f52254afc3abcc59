// Building and active segment buffers of one partition, with its mask edges and anchor overflow count.
module trf_part_masks
  import trf_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                segment_valid,
  input  logic [2:0]                          segment_index,
  input  logic [ANCHOR_BITS-1:0]              segments,
  output logic                                load,               // superlayer 5 done, cycle 4
  output logic [ANCHOR_BITS-1:0]              building_anchors,
  output logic [(SUPERLAYERS-1)*PART_WIRES-1:0] active_masks,     // mask s at bit 32*(s-1)
  output logic [6:0]                          drop_count,
  output logic [EDGE_BITS-1:0]                edge_lo_out,
  output logic [EDGE_BITS-1:0]                edge_hi_out
);

  localparam int MASKS = SUPERLAYERS - 1;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = ANCHOR_BITS / GROUPS;

  // SEGMENT MASK
  logic [PART_WIRES-1:0] mask_now;

  always_comb begin
    for (int w = 0; w < PART_WIRES; w++) begin
      mask_now[w] = |segments[SLOPES*w +: SLOPES];
    end
  end

  assign load = segment_valid & (segment_index == 3'd5);

  // BUILDING BUFFER
  logic anchors_clk;

  trf_clock_gate u_anchors_gate (
    .clk         (clk),
    .enable      (segment_valid & (segment_index == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (anchors_clk)
  );

  always_ff @(posedge anchors_clk) begin
    building_anchors <= segments;
  end

  logic [(MASKS-1)*PART_WIRES-1:0] building_masks;

  for (genvar s = 1; s < MASKS; s++) begin : g_building
    logic                  mask_clk;
    logic [PART_WIRES-1:0] mask;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (segment_valid & (segment_index == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= mask_now;
    end

    assign building_masks[PART_WIRES*(s-1) +: PART_WIRES] = mask;
  end

  // ANCHOR COUNT
  // The anchor vector stands in the building buffer for at least ten cycles before the load, so the count is pipelined from it.
  logic [4:0] group_sum [GROUPS];
  logic [4:0] group_count [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = 5'd0;
      for (int idx = 0; idx < GROUP_BITS; idx++) begin
        group_sum[g] = group_sum[g] + 5'(building_anchors[GROUP_BITS*g + idx]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_sum;
  end

  logic [7:0] anchor_total;
  logic [6:0] drop_next;

  always_comb begin
    anchor_total = 8'd0;
    for (int g = 0; g < GROUPS; g++) begin
      anchor_total = anchor_total + 8'(group_count[g]);
    end
    drop_next = (anchor_total > 8'(ANCHORS_PER_BIN)) ? 7'(anchor_total - 8'(ANCHORS_PER_BIN)) : 7'd0;
  end

  // ACTIVE BUFFER
  logic active_clk;

  trf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_masks <= {mask_now, building_masks};
    drop_count <= drop_next;
  end

  // MASK EDGES
  for (genvar s = 1; s <= MASKS; s++) begin : g_edge
    assign edge_lo_out[EDGE_POSITIONS*(s-1) +: EDGE_POSITIONS] = active_masks[PART_WIRES*(s-1) +: EDGE_POSITIONS];
    assign edge_hi_out[EDGE_POSITIONS*(s-1) +: EDGE_POSITIONS] = active_masks[PART_WIRES*(s-1) + PART_WIRES - EDGE_POSITIONS +: EDGE_POSITIONS];
  end

endmodule

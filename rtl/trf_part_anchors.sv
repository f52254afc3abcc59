// Anchor issue, dictionary address and slot windows of one partition.
module trf_part_anchors
  import trf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [ANCHOR_BITS-1:0]                building_anchors,
  input  logic [(SUPERLAYERS-1)*PART_WIRES-1:0] active_masks,
  input  logic                                  issue_active,
  input  logic                                  edge_load,
  input  logic [EDGE_BITS-1:0]                  edge_lo_in,
  input  logic [EDGE_BITS-1:0]                  edge_hi_in,
  output logic                                  dict_read_enable,   // an anchor was issued in the last cycle
  output logic [5:0]                            dict_read_addr,
  output logic                                  dict_capture,       // dictionary word at the SRAM outputs
  output logic                                  window_valid,
  output logic [4:0]                            window_position,
  output logic [1:0]                            window_slope,
  output logic                                  window_near1,       // superlayer 1 within one wire of the anchor
  output logic [63:0]                           window_near         // superlayer s at bit 16*(s-2) + offset + 8
);

  localparam int NEAR_SLOTS = 16;
  localparam int SPREAD_BITS = NEAR_SLOTS + PART_WIRES - 1;   // slots -8 to 38
  localparam int EDGE_LOW = EDGE_POSITIONS;                   // positions -9 to -1
  localparam int EDGE_HIGH = EDGE_POSITIONS - 1;              // positions 32 to 39; 40 is never in a window

  // PENDING ANCHORS
  logic [ANCHOR_BITS-1:0] pending;
  logic                   issue;
  logic [6:0]             lowest;
  logic                   pending_clk;

  assign issue = issue_active & (|pending);

  // lowest pending bit, as a balanced tree
  always_comb begin
    logic [ANCHOR_BITS-1:0] node_valid;
    logic [6:0]             node_index [ANCHOR_BITS];
    node_valid = pending;
    for (int node = 0; node < ANCHOR_BITS; node++) begin
      node_index[node] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (ANCHOR_BITS >> (level + 1)); node++) begin
        if (node_valid[2*node]) begin
          node_index[node] = node_index[2*node];
        end else begin
          node_index[node] = node_index[2*node+1] | 7'(1 << level);
        end
        node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
      end
    end
    lowest = node_index[0];
  end

  trf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load | issue),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load) begin
      pending <= building_anchors;
    end else begin
      pending <= pending & ~(ANCHOR_BITS'(1) << lowest);
    end
  end

  // OWN WINDOWS
  // The next bin can load the active buffer at the end of this bin's last issue cycle, so the own part of every window is taken at issue.
  logic [4:0]              issue_position;
  logic                    own_near1;
  logic [4*NEAR_SLOTS-1:0] own_near;

  assign issue_position = lowest[6:2];

  always_comb begin
    logic [PART_WIRES+1:0]  padded;
    logic [PART_WIRES+1:0]  near;
    logic [SPREAD_BITS-1:0] spread;
    own_near1 = 1'b0;
    own_near = '0;
    for (int s = 1; s < SUPERLAYERS; s++) begin
      padded = {1'b0, active_masks[PART_WIRES*(s-1) +: PART_WIRES], 1'b0};
      near = padded | (padded << 1) | (padded >> 1);
      if (s == 1) begin
        own_near1 = near[{1'b0, issue_position} + 6'd1];
      end else begin
        spread = {6'd0, near, 7'd0};
        own_near[NEAR_SLOTS*(s-2) +: NEAR_SLOTS] = spread[{1'b0, issue_position} +: NEAR_SLOTS];
      end
    end
  end

  // ISSUE REGISTER
  logic                    issued_clk;
  logic                    issued_valid;
  logic [4:0]              issued_position;
  logic [1:0]              issued_slope;
  logic                    issued_near1;
  logic [4*NEAR_SLOTS-1:0] issued_near;

  trf_clock_gate u_issued_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_position <= issue_position;
    issued_slope <= lowest[1:0];
    issued_near1 <= own_near1;
    issued_near <= own_near;
  end

  assign dict_read_enable = issued_valid;
  assign dict_read_addr = {issued_slope, issued_position[4:1]};

  // DICTIONARY READ CYCLE
  logic                    reading_clk;
  logic                    reading_valid;
  logic [4:0]              reading_position;
  logic [1:0]              reading_slope;
  logic                    reading_near1;
  logic [4*NEAR_SLOTS-1:0] reading_near;

  trf_clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (issued_valid),
    .test_enable (scan_en),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    reading_position <= issued_position;
    reading_slope <= issued_slope;
    reading_near1 <= issued_near1;
    reading_near <= issued_near;
  end

  assign dict_capture = reading_valid;

  // EDGE REGISTER
  // Loaded in cycle 6 and next reloaded in cycle 22 at the earliest, after the last window merge of the bin.
  logic                                 edge_clk;
  logic                                 edge_low1;
  logic                                 edge_high1;
  logic [EDGE_LOW*(SUPERLAYERS-2)-1:0]  edge_low;
  logic [EDGE_HIGH*(SUPERLAYERS-2)-1:0] edge_high;

  trf_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_load),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_low1 <= edge_lo_in[EDGE_POSITIONS-1];
    edge_high1 <= edge_hi_in[0];
    for (int s = 2; s < SUPERLAYERS; s++) begin
      edge_low[EDGE_LOW*(s-2) +: EDGE_LOW] <= edge_lo_in[EDGE_POSITIONS*(s-1) +: EDGE_LOW];
      edge_high[EDGE_HIGH*(s-2) +: EDGE_HIGH] <= edge_hi_in[EDGE_POSITIONS*(s-1) +: EDGE_HIGH];
    end
  end

  // WINDOW MERGE
  logic                    merged_near1;
  logic [4*NEAR_SLOTS-1:0] merged_near;

  always_comb begin
    logic [EDGE_LOW+PART_WIRES+EDGE_HIGH-1:0] raw;
    logic [SPREAD_BITS-1:0]                   spread;
    merged_near1 = reading_near1;
    if (reading_position == 5'd0) begin
      merged_near1 = merged_near1 | edge_low1;
    end
    if (reading_position == 5'd31) begin
      merged_near1 = merged_near1 | edge_high1;
    end
    for (int s = 2; s < SUPERLAYERS; s++) begin
      raw = {edge_high[EDGE_HIGH*(s-2) +: EDGE_HIGH], PART_WIRES'(0), edge_low[EDGE_LOW*(s-2) +: EDGE_LOW]};
      for (int idx = 0; idx < SPREAD_BITS; idx++) begin
        spread[idx] = raw[idx] | raw[idx+1] | raw[idx+2];
      end
      merged_near[NEAR_SLOTS*(s-2) +: NEAR_SLOTS] = reading_near[NEAR_SLOTS*(s-2) +: NEAR_SLOTS] | spread[{1'b0, reading_position} +: NEAR_SLOTS];
    end
  end

  // WINDOW REGISTER
  logic window_clk;

  trf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (reading_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_position <= reading_position;
    window_slope <= reading_slope;
    window_near1 <= merged_near1;
    window_near <= merged_near;
  end

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      reading_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      reading_valid <= issued_valid;
      window_valid <= reading_valid;
    end
  end

endmodule

// Shared sizes and field positions of the track-road finder.
package trf_pkg;

  // SIZING
  parameter int HISTORY_DEPTH = 3;  // bins of hit history, current bin included (1 to 3)

  // HIT INPUT
  parameter int WIRES = 128;
  parameter int PARTS = 4;
  parameter int PART_WIRES = 32;
  parameter int OVERLAP = 2;
  parameter int SLICE_WIRES = PART_WIRES + 2 * OVERLAP;  // 36
  parameter int LAYERS = 6;
  parameter int SUPERLAYERS = 6;
  parameter int SLICE_BITS = LAYERS * SLICE_WIRES;        // 216
  parameter int BEATS_PER_BIN = 12;

  // SEGMENTS AND EDGES
  parameter int SLOPES = 4;
  parameter int ANCHOR_BITS = PART_WIRES * SLOPES;        // 128
  parameter int EDGE_POSITIONS = 9;
  parameter int EDGE_BITS = EDGE_POSITIONS * (SUPERLAYERS - 1);  // 45

  // ANCHORS, ROADS, QUEUE
  parameter int ANCHORS_PER_BIN = 16;
  parameter int ROADS_PER_WORD = 4;
  parameter int ROADS_PER_ANCHOR = 8;
  parameter int QUEUE_DEPTH = 16;
  parameter int BEST = 4;
  parameter int MERGED = 8;
  parameter int CAND_BITS = 40;
  parameter int ROAD_RECORD_BITS = 28;
  parameter int TRIGGERS = 16;

  // RESET VALUES
  parameter logic [2:0] MATCH_THRESHOLD_RESET = 3'd5;
  parameter logic [31:0] BLOCK_ID = 32'h5452_4601;
  parameter int IDLE_CYCLES = 64;

endpackage

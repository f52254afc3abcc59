// Slice unit beside one partition: registers its hit wires and sends one superlayer slice per beat pair.
module trf_top_slice
  import trf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // HIT PINS OF THIS PARTITION
  input  logic                  hit_valid,
  input  logic                  hit_sob,
  input  logic [95:0]           hit_wires,      // bit 32*l + j is layer l, wire 32p + j

  // BIN STATE
  input  logic                  run_sampled,    // run enable in the cycle of the registered beat
  input  logic                  bin_open,
  input  logic [3:0]            beat_count,
  input  logic                  start_pending,

  // OVERLAP WIRES
  output logic [5:0]            held_low,       // bit 2*l + i is layer l, wire i
  output logic [5:0]            held_high,      // bit 2*l + i is layer l, wire 30 + i
  output logic [5:0]            beat_low,
  output logic [5:0]            beat_high,
  input  logic [5:0]            below_held,     // neighbour below, its wires 30 and 31
  input  logic [5:0]            below_beat,
  input  logic [5:0]            above_held,     // neighbour above, its wires 0 and 1
  input  logic [5:0]            above_beat,

  // SLICE BUS
  output logic                  sl_valid,
  output logic [2:0]            sl_index,
  output logic [SLICE_BITS-1:0] sl_data
);

  logic                  beat_valid;
  logic                  beat_sob;
  logic [95:0]           beat_wires;
  logic [95:0]           held_wires;
  logic                  accept;
  logic [3:0]            beat_index;
  logic                  hold;
  logic                  send;
  logic                  start;
  logic [SLICE_BITS-1:0] slice;
  logic                  held_clk;
  logic                  slice_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sob <= 1'b0;
    end else begin
      beat_valid <= hit_valid;
      beat_sob <= hit_sob;
    end
  end

  always_ff @(posedge clk) begin
    beat_wires <= hit_wires;
  end

  // BEAT DECODE
  // Every slice unit decodes the same registered beat against the same bin state, so all four stay in step.
  assign accept = beat_valid & (beat_sob ? run_sampled : bin_open);
  assign beat_index = beat_sob ? 4'd0 : beat_count;
  assign hold = accept & ~beat_index[0];
  assign send = accept & beat_index[0];
  assign start = beat_valid & beat_sob & run_sampled & start_pending;

  // EVEN BEAT
  trf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_wires <= beat_wires;
  end

  // OVERLAP
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < 2; i++) begin
        held_low[2*l+i] = held_wires[32*l+i];
        held_high[2*l+i] = held_wires[32*l+30+i];
        beat_low[2*l+i] = beat_wires[32*l+i];
        beat_high[2*l+i] = beat_wires[32*l+30+i];
      end
    end
  end

  // SLICE ASSEMBLY
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < 2; i++) begin
        slice[SLICE_WIRES*l+i] = below_held[2*l+i];
        slice[SLICE_WIRES*l+34+i] = above_held[2*l+i];
        slice[SLICE_WIRES*(l+3)+i] = below_beat[2*l+i];
        slice[SLICE_WIRES*(l+3)+34+i] = above_beat[2*l+i];
      end
      for (int j = 0; j < PART_WIRES; j++) begin
        slice[SLICE_WIRES*l+2+j] = held_wires[32*l+j];
        slice[SLICE_WIRES*(l+3)+2+j] = beat_wires[32*l+j];
      end
    end
  end

  // SLICE REGISTER
  trf_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (send | start),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // The start marker carries no data, so the register loads zero for it.
  always_ff @(posedge slice_clk) begin
    sl_data <= slice & {SLICE_BITS{send}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_valid <= 1'b0;
      sl_index <= 3'd0;
    end else begin
      sl_valid <= send | start;
      sl_index <= start ? 3'd7 : beat_index[3:1];
    end
  end

endmodule

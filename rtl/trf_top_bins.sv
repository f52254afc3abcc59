// Bin acceptance, start of a run and the timeline of each completed bin.
module trf_top_bins
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // HIT CONTROL PINS
  input  logic        hit_valid,
  input  logic        hit_sob,

  // CONFIGURATION
  input  logic        run_enable,
  input  logic        idle_entry,     // block idle from the next cycle
  input  logic [7:0]  bins_count,     // low bits of the accepted-bin counter

  // BIN STATE TO THE SLICE UNITS AND THE MASK RING
  output logic        run_sampled,
  output logic        bin_open,
  output logic [3:0]  beat_count,     // index of the next beat of the open bin
  output logic        start_pending,
  output logic        start,

  // EVENTS
  output logic        bin_accept,
  output logic        beat_accept,
  output logic        beat_ignored,
  output logic        complete,       // cycle 1 of a bin
  output logic [7:0]  complete_tag,
  output logic        complete_first,

  // TIMELINE
  output logic [52:2] stage,          // bit c is high in cycle c of the bin
  output logic        active
);

  logic beat_valid;
  logic beat_sob;
  logic bin_first;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sob <= 1'b0;
      run_sampled <= 1'b0;
    end else begin
      beat_valid <= hit_valid;
      beat_sob <= hit_sob;
      run_sampled <= run_enable;
    end
  end

  // BEAT DECODE
  assign bin_accept = beat_valid & beat_sob & run_sampled;
  assign beat_accept = beat_valid & (beat_sob ? run_sampled : bin_open);
  assign beat_ignored = beat_valid & ~beat_accept;
  assign start = bin_accept & start_pending;
  assign complete = beat_valid & ~beat_sob & bin_open & (beat_count == 4'd11);

  // BIN STATE
  // A hit_sob always closes the open bin, which abandons it if it was short of twelve beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open <= 1'b0;
      beat_count <= 4'd0;
      start_pending <= 1'b1;
      bin_first <= 1'b0;
    end else begin
      if (beat_valid & beat_sob) begin
        bin_open <= run_sampled;
        beat_count <= 4'd1;
      end else if (beat_valid & bin_open) begin
        bin_open <= ~complete;
        beat_count <= beat_count + 4'd1;
      end else if (idle_entry) begin
        bin_open <= 1'b0;
      end
      if (!run_sampled) begin
        start_pending <= 1'b1;
      end else if (bin_accept) begin
        start_pending <= 1'b0;
      end
      if (bin_accept) begin
        bin_first <= start_pending;
      end
    end
  end

  // TAG AND FIRST FLAG
  // The counter has already counted this bin, and no other bin is accepted before it completes.
  assign complete_tag = bins_count - 8'd1;
  assign complete_first = bin_first;

  // TIMELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[51:2], complete};
    end
  end

  assign active = bin_open | (|stage);

endmodule

// Slice input register, hit history and segment finder of one partition.
module trf_part_segments
  import trf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sl_valid,
  input  logic [2:0]             sl_index,
  input  logic [SLICE_BITS-1:0]  sl_data,
  output logic                   segment_valid,
  output logic [2:0]             segment_index,
  output logic [ANCHOR_BITS-1:0] segments       // bit 4*w+k
);

  // SLOPE PATTERNS
  function automatic int slope_offset(input int slope, input int layer);
    case (slope)
      1: return layer / 2;
      2: return -(layer / 2);
      3: return layer % 2;
      default: return 0;
    endcase
  endfunction

  // Each layer keeps only the wires that some slope pattern looks at.
  function automatic int first_wire(input int layer);
    int lowest;
    lowest = 0;
    for (int slope = 0; slope < SLOPES; slope++) begin
      if (slope_offset(slope, layer) < lowest) begin
        lowest = slope_offset(slope, layer);
      end
    end
    return OVERLAP + lowest;
  endfunction

  function automatic int last_wire(input int layer);
    int highest;
    highest = 0;
    for (int slope = 0; slope < SLOPES; slope++) begin
      if (slope_offset(slope, layer) > highest) begin
        highest = slope_offset(slope, layer);
      end
    end
    return OVERLAP + PART_WIRES - 1 + highest;
  endfunction

  // INPUT REGISTER
  logic       in_valid;
  logic [2:0] in_index;
  logic       in_start;
  logic       in_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= 3'd0;
    end else begin
      in_valid <= sl_valid;
      in_index <= sl_index;
    end
  end

  assign in_start = in_valid & (in_index == 3'd7);
  assign in_slice = in_valid & (in_index < 3'(SUPERLAYERS));

  // HIT HISTORY
  logic [SUPERLAYERS-1:0] history_clk;

  if (HISTORY_DEPTH > 1) begin : g_history_gates
    for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_superlayer
      logic history_load;

      assign history_load = in_start | (in_valid & (in_index == 3'(s)));

      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (history_load),
        .test_enable (scan_en),
        .gated_clk   (history_clk[s])
      );
    end
  end else begin : g_no_history
    assign history_clk = '0;
  end

  logic [SLICE_BITS-1:0] fire;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int FIRST = first_wire(l);
    localparam int LAST = last_wire(l);
    localparam int BASE = SLICE_WIRES * l;

    logic [LAST:FIRST] hits;
    logic [LAST:FIRST] fired;

    always_ff @(posedge clk) begin
      hits <= sl_data[BASE+LAST:BASE+FIRST];
    end

    if (HISTORY_DEPTH == 1) begin : g_current
      assign fired = hits;
    end else begin : g_stored
      logic [LAST:FIRST] earlier [SUPERLAYERS];
      logic [LAST:FIRST] past;

      for (genvar s = 0; s < SUPERLAYERS; s++) begin : g_superlayer
        logic [LAST:FIRST] stored [HISTORY_DEPTH-1];
        logic [LAST:FIRST] any_stored;

        // newest at index 0, cleared by the start marker
        always_ff @(posedge history_clk[s] or negedge rst_n) begin
          if (!rst_n) begin
            for (int depth = 0; depth < HISTORY_DEPTH - 1; depth++) begin
              stored[depth] <= '0;
            end
          end else if (in_start) begin
            for (int depth = 0; depth < HISTORY_DEPTH - 1; depth++) begin
              stored[depth] <= '0;
            end
          end else begin
            stored[0] <= hits;
            for (int depth = 1; depth < HISTORY_DEPTH - 1; depth++) begin
              stored[depth] <= stored[depth-1];
            end
          end
        end

        always_comb begin
          any_stored = '0;
          for (int depth = 0; depth < HISTORY_DEPTH - 1; depth++) begin
            any_stored = any_stored | stored[depth];
          end
        end

        assign earlier[s] = (in_index == 3'(s)) ? any_stored : '0;
      end

      always_comb begin
        past = '0;
        for (int s = 0; s < SUPERLAYERS; s++) begin
          past = past | earlier[s];
        end
      end

      assign fired = hits | past;
    end

    assign fire[BASE+LAST:BASE+FIRST] = fired;

    if (FIRST > 0) begin : g_low_unused
      assign fire[BASE+FIRST-1:BASE] = '0;
    end

    if (LAST < SLICE_WIRES - 1) begin : g_high_unused
      assign fire[BASE+SLICE_WIRES-1:BASE+LAST+1] = '0;
    end
  end

  // SEGMENT FINDER
  logic [ANCHOR_BITS-1:0] found;

  always_comb begin
    logic [2:0] layers_fired;
    for (int w = 0; w < PART_WIRES; w++) begin
      for (int k = 0; k < SLOPES; k++) begin
        layers_fired = 3'd0;
        for (int l = 0; l < LAYERS; l++) begin
          layers_fired = layers_fired + 3'(fire[SLICE_WIRES*l + OVERLAP + w + slope_offset(k, l)]);
        end
        found[SLOPES*w + k] = layers_fired >= 3'd4;
      end
    end
  end

  // SEGMENT REGISTER
  logic segment_clk;

  trf_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (in_slice),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segments <= found;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_index <= 3'd0;
    end else begin
      segment_valid <= in_slice;
      segment_index <= in_index;
    end
  end

endmodule

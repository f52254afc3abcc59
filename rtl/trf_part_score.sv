// Attribute lookup, hodoscope bit, score and best four candidates of one partition.
module trf_part_score
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      hodo_valid,
  input  logic [31:0]               hodo_mask,
  input  logic                      bin_parity,
  input  logic [1:0]                hodo_window,
  input  logic                      entry_valid,
  input  logic [7:0]                entry_class,
  input  logic [2:0]                entry_count,
  input  logic [4:0]                entry_position,
  input  logic [1:0]                entry_slope,
  input  logic                      entry_active,
  input  logic                      entry_first,
  input  logic                      entry_last,
  input  logic                      entry_parity,
  input  logic                      attr_capture,     // configuration read of the table in the last cycle
  input  logic [31:0]               attr_rdata,
  output logic [31:0]               attr_word,
  input  logic [1:0]                overflow,
  output logic                      cand_valid,
  output logic [BEST*CAND_BITS-1:0] cand_data
);

  localparam int RECORD_BITS = CAND_BITS - 1;   // the overflow bit is common to all four
  localparam int VALID_BIT = RECORD_BITS - 1;

  // HODOSCOPE MASKS
  // The next bin's mask arrives while this bin is still scored, so one is kept for each bin parity.
  logic        hodo_arrived;
  logic [31:0] hodo_input;
  logic [31:0] hodo_store [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hodo_arrived <= 1'b0;
    end else begin
      hodo_arrived <= hodo_valid;
    end
  end

  always_ff @(posedge clk) begin
    hodo_input <= hodo_mask;
  end

  for (genvar b = 0; b < 2; b++) begin : g_hodo
    logic        store_clk;
    logic [31:0] stored;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hodo_arrived & (bin_parity == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= hodo_input;
    end

    assign hodo_store[b] = stored;
  end

  // ATTRIBUTE READ CYCLE
  logic       lookup_clk;
  logic       lookup_valid;
  logic [7:0] lookup_class;
  logic [2:0] lookup_count;
  logic [4:0] lookup_position;
  logic [1:0] lookup_slope;
  logic       lookup_active;
  logic       lookup_first;
  logic       lookup_last;
  logic       lookup_parity;

  trf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_class <= entry_class;
    lookup_count <= entry_count;
    lookup_position <= entry_position;
    lookup_slope <= entry_slope;
  end

  // ATTRIBUTE READ REGISTER
  logic       attr_clk;
  logic       attribute_valid;
  logic [7:0] attribute_class;
  logic [2:0] attribute_count;
  logic [4:0] attribute_position;
  logic [1:0] attribute_slope;
  logic       attribute_active;
  logic       attribute_first;
  logic       attribute_last;
  logic       attribute_parity;
  logic       carry_clk;

  trf_clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (lookup_valid | attr_capture),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    attr_word <= attr_rdata;
  end

  trf_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    attribute_class <= lookup_class;
    attribute_count <= lookup_count;
    attribute_position <= lookup_position;
    attribute_slope <= lookup_slope;
  end

  // HODOSCOPE BIT
  logic [31:0] hodo_near;
  logic [4:0]  paddle;
  logic        hodo_bit;

  assign paddle = attr_word[10:6];

  always_comb begin
    logic [31:0] mask;
    mask = hodo_store[attribute_parity];
    for (int p = 0; p < 32; p++) begin
      hodo_near[p] = mask[p];
      for (int d = 1; d <= 3; d++) begin
        if (d <= int'(hodo_window)) begin
          if (p - d >= 0) begin
            hodo_near[p] = hodo_near[p] | mask[p-d];
          end
          if (p + d <= 31) begin
            hodo_near[p] = hodo_near[p] | mask[p+d];
          end
        end
      end
    end
  end

  assign hodo_bit = hodo_near[paddle];

  // SCORE REGISTER
  logic                   scored_clk;
  logic                   scored_valid;
  logic [VALID_BIT-1:0]   scored;
  logic                   scored_active;
  logic                   scored_first;
  logic                   scored_last;
  logic                   scored_parity;

  trf_clock_gate u_scored_gate (
    .clk         (clk),
    .enable      (attribute_valid),
    .test_enable (scan_en),
    .gated_clk   (scored_clk)
  );

  // record fields below the valid bit
  always_ff @(posedge scored_clk) begin
    scored <= {attr_word[18:11], attr_word[10:6], attr_word[5], attr_word[4:0], hodo_bit,
               attribute_count, attribute_slope, attribute_position, attribute_class};
  end

  // BEST FOUR
  logic [RECORD_BITS-1:0] best [BEST];
  logic [RECORD_BITS-1:0] best_next [BEST];
  logic                   best_clk;

  always_comb begin
    logic [RECORD_BITS-1:0] kept [BEST];
    logic [RECORD_BITS-1:0] arriving;
    logic [BEST-1:0]        ahead;
    arriving = {1'b1, scored};
    for (int t = 0; t < BEST; t++) begin
      kept[t] = scored_first ? '0 : best[t];
      // score is 2 * count + hodoscope bit; an earlier read stays ahead on a tie
      ahead[t] = kept[t][VALID_BIT] & ({kept[t][17:15], kept[t][18]} >= {arriving[17:15], arriving[18]});
    end
    best_next[0] = (scored_valid && !ahead[0]) ? arriving : kept[0];
    for (int t = 1; t < BEST; t++) begin
      if (!scored_valid || ahead[t]) begin
        best_next[t] = kept[t];
      end else if (ahead[t-1]) begin
        best_next[t] = arriving;
      end else begin
        best_next[t] = kept[t-1];
      end
    end
  end

  trf_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (scored_active),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best <= best_next;
  end

  // OUTPUT
  logic cand_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_overflow <= 1'b0;
    end else begin
      cand_valid <= scored_last;
      if (scored_last) begin
        cand_overflow <= overflow[scored_parity];
      end
    end
  end

  for (genvar t = 0; t < BEST; t++) begin : g_record
    assign cand_data[CAND_BITS*t +: CAND_BITS] = {cand_overflow, best[t]};
  end

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_active <= 1'b0;
      lookup_first <= 1'b0;
      lookup_last <= 1'b0;
      lookup_parity <= 1'b0;
      attribute_valid <= 1'b0;
      attribute_active <= 1'b0;
      attribute_first <= 1'b0;
      attribute_last <= 1'b0;
      attribute_parity <= 1'b0;
      scored_valid <= 1'b0;
      scored_active <= 1'b0;
      scored_first <= 1'b0;
      scored_last <= 1'b0;
      scored_parity <= 1'b0;
    end else begin
      lookup_valid <= entry_valid;
      lookup_active <= entry_active;
      lookup_first <= entry_first;
      lookup_last <= entry_last;
      lookup_parity <= entry_parity;
      attribute_valid <= lookup_valid;
      attribute_active <= lookup_active;
      attribute_first <= lookup_first;
      attribute_last <= lookup_last;
      attribute_parity <= lookup_parity;
      scored_valid <= attribute_valid;
      scored_active <= attribute_active;
      scored_first <= attribute_first;
      scored_last <= attribute_last;
      scored_parity <= attribute_parity;
    end
  end

endmodule

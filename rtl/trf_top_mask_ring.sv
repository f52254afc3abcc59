// Four-entry mask ring that delays the hodoscope and calorimeter fields by their skews.
module trf_top_mask_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MASK PINS
  input  logic        mask_valid,
  input  logic [95:0] mask_data,

  // CONTROL
  input  logic        run_sampled,
  input  logic        start,
  input  logic        copy,           // cycle 3 of a bin
  input  logic [1:0]  hodo_skew,
  input  logic [1:0]  calo_skew,

  // HODOSCOPE BROADCAST, CYCLE 4
  output logic        hodo_valid,
  output logic [31:0] hodo_mask,

  // CALORIMETER FIELDS AND FLAGS, CYCLE 3
  output logic [31:0] calo_inner,
  output logic [31:0] calo_outer,
  output logic        hodo_missing,
  output logic        calo_missing
);

  logic        word_valid;
  logic [95:0] word;
  logic [3:0][95:0] entry;
  logic [3:0]  entry_full;
  logic [1:0]  window;
  logic [1:0]  window_next;
  logic        start_recent;
  logic        write;
  logic [1:0]  write_index;
  logic        stale_copy;
  logic        advance;
  logic [1:0]  hodo_index;
  logic [1:0]  calo_index;
  logic        hodo_bypass;
  logic        calo_bypass;
  logic        hodo_present;
  logic        calo_present;
  logic [31:0] hodo_field;
  logic [3:0]  entry_clk;
  logic        hodo_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= mask_data;
  end

  // WRITE
  // A word that arrives with the starting beat already belongs to window 0.
  assign write = word_valid & run_sampled;
  assign write_index = start ? 2'd0 : window;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    trf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= word;
    end
  end

  // COPY
  // A bin completed just before a start belongs to the earlier run, so its copy finds nothing and leaves the window alone.
  assign stale_copy = start | start_recent;
  assign advance = copy & ~stale_copy;
  assign window_next = window + 2'd1;
  assign hodo_index = window - hodo_skew;
  assign calo_index = window - calo_skew;
  assign hodo_bypass = write & (hodo_skew == 2'd0);
  assign calo_bypass = write & (calo_skew == 2'd0);
  assign hodo_present = ~stale_copy & (hodo_bypass | entry_full[hodo_index]);
  assign calo_present = ~stale_copy & (calo_bypass | entry_full[calo_index]);

  always_comb begin
    hodo_field = '0;
    calo_inner = '0;
    calo_outer = '0;
    if (hodo_present) begin
      hodo_field = hodo_bypass ? word[31:0] : entry[hodo_index][31:0];
    end
    if (calo_present) begin
      calo_inner = calo_bypass ? word[63:32] : entry[calo_index][63:32];
      calo_outer = calo_bypass ? word[95:64] : entry[calo_index][95:64];
    end
  end

  assign hodo_missing = copy & ~hodo_present;
  assign calo_missing = copy & ~calo_present;

  // RING STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= 4'd0;
      window <= 2'd0;
      start_recent <= 1'b0;
    end else begin
      start_recent <= start;
      if (!run_sampled) begin
        entry_full <= 4'd0;
        window <= 2'd0;
      end else if (start) begin
        entry_full <= {3'd0, write};
        window <= 2'd0;
      end else begin
        for (int e = 0; e < 4; e++) begin
          if (write & (window == 2'(e))) begin
            entry_full[e] <= 1'b1;
          end else if (advance & (window_next == 2'(e))) begin
            entry_full[e] <= 1'b0;
          end
        end
        if (advance) begin
          window <= window_next;
        end
      end
    end
  end

  // HODOSCOPE REGISTER
  trf_clock_gate u_hodo_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (hodo_clk)
  );

  always_ff @(posedge hodo_clk) begin
    hodo_mask <= hodo_field;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hodo_valid <= 1'b0;
    end else begin
      hodo_valid <= copy;
    end
  end

endmodule

// Candidate queue of one partition: admission, two banks by bin parity and the read window.
module trf_part_queue
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        match_valid,
  input  logic [4:0]  match_position,
  input  logic [1:0]  match_slope,
  input  logic [7:0]  match_found,
  input  logic [20:0] match_rank,
  input  logic [3:0]  match_total,
  input  logic [23:0] match_count,
  input  logic [63:0] match_class,
  input  logic        bin_parity,
  input  logic        drop_event,
  input  logic        drop_any,
  input  logic        admit_start,
  input  logic [3:0]  admit_index,
  input  logic        admit_parity,
  input  logic        read_active,
  input  logic        read_first,
  input  logic        read_last,
  input  logic        read_parity,
  output logic [3:0]  admitted_count,   // matches admitted in the last cycle
  output logic [3:0]  refused_count,    // matches refused in the last cycle
  output logic [1:0]  overflow,         // overflow flag of each bin parity
  output logic        entry_valid,
  output logic [7:0]  entry_class,      // also the attribute address
  output logic [2:0]  entry_count,
  output logic [4:0]  entry_position,
  output logic [1:0]  entry_slope,
  output logic        entry_active,
  output logic        entry_first,
  output logic        entry_last,
  output logic        entry_parity
);

  localparam int ROADS = ROADS_PER_ANCHOR;
  localparam int COLUMNS = ROADS;
  localparam int ENTRY_BITS = 18;

  // POINTERS
  logic [4:0] write_count [2];
  logic [4:0] read_count [2];
  logic       read_now;
  logic       read_same;

  assign read_now = read_active & (read_count[read_parity] != write_count[read_parity]);
  assign read_same = read_now & (read_parity == admit_parity);

  // ADMISSION
  logic [4:0]       reads_left;
  logic [4:0]       limit;
  logic [4:0]       room;
  logic [2:0]       rank [ROADS];
  logic [3:0]       matched_total;
  logic [3:0]       admitted_total;
  logic             refused_any;

  // reads of the window that are still to come after this cycle (window in cycles 18 to 33, admission in 10 + index)
  assign reads_left = (admit_index < 4'd8) ? 5'd16 : 5'd23 - {1'b0, admit_index};

  // Entries below the limit are read within the window. Comparing against it directly keeps the pointer update short.
  assign limit = read_count[admit_parity] + {4'd0, read_same} + reads_left;
  assign room = limit - write_count[admit_parity];

  always_comb begin
    rank[0] = 3'd0;
    for (int r = 1; r < ROADS; r++) begin
      rank[r] = match_rank[3*(r-1) +: 3];
    end
  end

  assign matched_total = match_valid ? match_total : 4'd0;
  assign refused_any = {1'b0, matched_total} > room;
  assign admitted_total = refused_any ? room[3:0] : matched_total;

  // Consecutive entries fall into different columns, so a column takes at most one road per cycle.
  // A refused road lands at or beyond the limit, where no entry is written, so the data ignores admission.
  logic [10:0] column_data [COLUMNS];

  always_comb begin
    logic [2:0] column;
    for (int j = 0; j < COLUMNS; j++) begin
      column_data[j] = '0;
    end
    for (int r = 0; r < ROADS; r++) begin
      column = write_count[admit_parity][2:0] + rank[r];
      for (int j = 0; j < COLUMNS; j++) begin
        if (match_found[r] && (column == 3'(j))) begin
          column_data[j] = column_data[j] | {match_class[8*r +: 8], match_count[3*r +: 3]};
        end
      end
    end
  end

  // BANKS
  logic [ENTRY_BITS-1:0] entries [2][QUEUE_DEPTH];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic                  entry_clk;
      logic                  write;
      logic [4:0]            offset;
      logic [ENTRY_BITS-1:0] stored;

      assign offset = 5'(e) - write_count[b];
      assign write = match_valid & (admit_parity == 1'(b)) & (offset < {1'b0, match_total}) & (5'(e) < limit);

      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {column_data[e % COLUMNS], match_position, match_slope};
      end

      assign entries[b][e] = stored;
    end
  end

  // POINTER UPDATE
  // A bank is emptied when its next bin starts admission; its previous bin finished reading 8 cycles before.
  logic [4:0] offered;

  assign offered = write_count[admit_parity] + {1'b0, matched_total};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        write_count[b] <= 5'd0;
        read_count[b] <= 5'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (admit_start && (bin_parity == 1'(b))) begin
          write_count[b] <= 5'd0;
          read_count[b] <= 5'd0;
        end else begin
          if (match_valid && (admit_parity == 1'(b))) begin
            write_count[b] <= (offered < limit) ? offered : limit;
          end
          if (read_now && (read_parity == 1'(b))) begin
            read_count[b] <= read_count[b] + 5'd1;
          end
        end
      end
    end
  end

  // READ REGISTER
  logic                  read_clk;
  logic [ENTRY_BITS-1:0] oldest;

  assign oldest = entries[read_parity][read_count[read_parity][3:0]];

  trf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    {entry_class, entry_count, entry_position, entry_slope} <= oldest;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_active <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_parity <= 1'b0;
    end else begin
      entry_valid <= read_now;
      entry_active <= read_active;
      entry_first <= read_first;
      entry_last <= read_last;
      entry_parity <= read_parity;
    end
  end

  // COUNTS AND OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted_count <= 4'd0;
      refused_count <= 4'd0;
      overflow <= 2'b00;
    end else begin
      admitted_count <= admitted_total;
      refused_count <= refused_any ? matched_total - room[3:0] : 4'd0;
      for (int b = 0; b < 2; b++) begin
        if (drop_event && (bin_parity == 1'(b))) begin
          overflow[b] <= drop_any;
        end else if (match_valid && (admit_parity == 1'(b)) && refused_any) begin
          overflow[b] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  // The admission rule keeps every admitted match within the window's reads.
  room_kept: assert property (@(posedge clk) disable iff (!rst_n) match_valid |-> write_count[admit_parity] <= limit);
  limit_fits: assert property (@(posedge clk) disable iff (!rst_n) match_valid |-> limit <= 5'(QUEUE_DEPTH));

endmodule

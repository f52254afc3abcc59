// Merge of the four partitions' sorted lists into the best eight, one candidate per cycle.
module trf_top_merge
  import trf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // CAPTURED LISTS
  input  logic                            capture,   // cycle 38
  input  logic                            pop,       // cycles 39 to 46
  input  logic [PARTS-1:0]                list_valid,
  input  logic [PARTS*BEST*CAND_BITS-1:0] lists,     // partition p at bits 160p and up

  // PICKED CANDIDATE, CYCLES 36 TO 43
  output logic                            pick_valid,
  output logic [7:0]                      pick_class,
  output logic [6:0]                      pick_position,
  output logic [2:0]                      pick_count,
  output logic                            pick_hodo,
  output logic [4:0]                      pick_momentum,
  output logic                            pick_charge,
  output logic [7:0]                      pick_region,

  output logic                            overflow
);

  logic [2:0]           head [PARTS];
  logic [CAND_BITS-1:0] head_record [PARTS];
  logic [4:0]           head_key [PARTS];   // valid, count, hodoscope bit
  logic                 low_pair;           // partition 1 beats partition 0
  logic                 high_pair;          // partition 3 beats partition 2
  logic [4:0]           low_key;
  logic [4:0]           high_key;
  logic [1:0]           winner;
  logic [CAND_BITS-1:0] winner_record;
  logic                 winner_valid;
  logic                 pick_clk;

  // HEADS
  // A head past the fourth record reads as an empty record.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      head_record[p] = '0;
      for (int j = 0; j < BEST; j++) begin
        if (head[p] == 3'(j)) begin
          head_record[p] = lists[CAND_BITS*(BEST*p+j) +: CAND_BITS];
        end
      end
      head_key[p] = {list_valid[p] & head_record[p][38], head_record[p][17:15], head_record[p][18]};
    end
  end

  // SELECT
  // The earlier partition wins a tie at both levels, which keeps ties in partition order.
  assign low_pair = head_key[1] > head_key[0];
  assign high_pair = head_key[3] > head_key[2];
  assign low_key = low_pair ? head_key[1] : head_key[0];
  assign high_key = high_pair ? head_key[3] : head_key[2];
  assign winner = (high_key > low_key) ? {1'b1, high_pair} : {1'b0, low_pair};
  assign winner_record = head_record[winner];
  assign winner_valid = head_key[winner][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        head[p] <= 3'd0;
      end
      pick_valid <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (capture) begin
          head[p] <= 3'd0;
        end else if (pop & winner_valid & (winner == 2'(p))) begin
          head[p] <= head[p] + 3'd1;
        end
      end
      pick_valid <= pop & winner_valid;
    end
  end

  // PICK REGISTER
  trf_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_class <= winner_record[7:0];
    pick_position <= {winner, winner_record[12:8]};
    pick_count <= winner_record[17:15];
    pick_hodo <= winner_record[18];
    pick_momentum <= winner_record[23:19];
    pick_charge <= winner_record[24];
    pick_region <= winner_record[37:30];
  end

  // OVERFLOW
  always_comb begin
    overflow = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      overflow = overflow | (list_valid[p] & lists[CAND_BITS*BEST*p+39]);
    end
  end

endmodule

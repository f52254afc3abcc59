// Road word of a bin, sent as two beats from the east-edge registers.
module trf_top_road
  import trf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RECORDS, CYCLES 39 TO 46
  input  logic                        step,
  input  logic [ROAD_RECORD_BITS-1:0] record,

  // HEADER, CYCLE 47
  input  logic                        load,          // cycle 51
  input  logic                        second,        // cycle 52
  input  logic [7:0]                  bin_tag,
  input  logic [TRIGGERS-1:0]         trigger_bits,
  input  logic                        overflow,
  input  logic                        hodo_missing,
  input  logic                        calo_missing,
  input  logic                        first,

  // ROAD PINS
  output logic                        road_valid,
  output logic                        road_first,
  output logic [127:0]                road_data
);

  logic [ROAD_RECORD_BITS-1:0] records [MERGED];
  logic [3:0]                  candidates;
  logic [31:0]                 header;
  logic [255:0]                word;
  logic                        records_clk;
  logic                        road_clk;

  // RECORDS
  // Records shift down as they arrive, so the best candidate ends in position 0.
  trf_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk) begin
    for (int c = 0; c < MERGED - 1; c++) begin
      records[c] <= records[c+1];
    end
    records[MERGED-1] <= record;
  end

  // HEADER
  always_comb begin
    candidates = 4'd0;
    for (int c = 0; c < MERGED; c++) begin
      candidates = candidates + {3'd0, records[c][27]};
    end
  end

  assign header = {first, calo_missing, hodo_missing, overflow, candidates, trigger_bits, bin_tag};

  always_comb begin
    word[31:0] = header;
    for (int c = 0; c < MERGED; c++) begin
      word[32+ROAD_RECORD_BITS*c +: ROAD_RECORD_BITS] = records[c];
    end
  end

  // ROAD REGISTERS
  trf_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (load | second),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  // Reset keeps the road pins defined before the first bin.
  always_ff @(posedge road_clk or negedge rst_n) begin
    if (!rst_n) begin
      road_data <= '0;
    end else begin
      road_data <= load ? word[127:0] : word[255:128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_valid <= 1'b0;
      road_first <= 1'b0;
    end else begin
      road_valid <= load | second;
      road_first <= load;
    end
  end

endmodule

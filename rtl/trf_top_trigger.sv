// Trigger conditions counted over the eight road records of a bin.
module trf_top_trigger
  import trf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        clear,          // cycle 42
  input  logic                        step,           // cycles 43 to 50
  input  logic [ROAD_RECORD_BITS-1:0] record,
  input  logic [TRIGGERS*20-1:0]      trigger_cfg,    // TRIGGER[j] at bits 20j and up
  output logic [TRIGGERS-1:0]         trigger_bits
);

  logic [4:0]  momentum;
  logic        charge;
  logic        hodo;
  logic        inner_match;
  logic        outer_match;
  logic        valid;
  logic [3:0]  count [TRIGGERS];
  logic [TRIGGERS-1:0] meets;
  logic        count_clk;

  assign momentum = record[4:0];
  assign charge = record[5];
  assign hodo = record[24];
  assign inner_match = record[25];
  assign outer_match = record[26];
  assign valid = record[27];

  // CONDITIONS
  always_comb begin
    for (int j = 0; j < TRIGGERS; j++) begin
      logic [19:0] condition;
      condition = trigger_cfg[20*j +: 20];
      meets[j] = valid
               & (momentum >= condition[4:0])
               & (momentum <= condition[9:5])
               & (charge ? condition[11] : condition[10])
               & (hodo | ~condition[12])
               & (inner_match | ~condition[13])
               & (outer_match | ~condition[14]);
    end
  end

  // COUNTS
  trf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear | step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TRIGGERS; j++) begin
        count[j] <= 4'd0;
      end
    end else begin
      for (int j = 0; j < TRIGGERS; j++) begin
        count[j] <= clear ? 4'd0 : count[j] + {3'd0, meets[j]};
      end
    end
  end

  // TRIGGER BITS, CYCLE 47
  always_comb begin
    for (int j = 0; j < TRIGGERS; j++) begin
      logic [3:0] multiplicity;
      multiplicity = trigger_cfg[20*j+16 +: 4];
      trigger_bits[j] = (multiplicity != 4'd0) & (count[j] >= multiplicity);
    end
  end

endmodule

// Calorimeter check of the merged candidates and their road records.
module trf_top_calo
  import trf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // PICKED CANDIDATE, CYCLE 36 + k
  input  logic                        pick_valid,
  input  logic [7:0]                  pick_class,
  input  logic [6:0]                  pick_position,
  input  logic [2:0]                  pick_count,
  input  logic                        pick_hodo,
  input  logic [4:0]                  pick_momentum,
  input  logic                        pick_charge,

  // TABLE OUTPUTS AND THE BIN'S FIELDS
  input  logic [31:0]                 inner_rdata,
  input  logic [31:0]                 outer_rdata,
  input  logic [31:0]                 bin_calo_inner,
  input  logic [31:0]                 bin_calo_outer,
  output logic [31:0]                 inner_read,      // also read back by the configuration block
  output logic [31:0]                 outer_read,

  // ROAD RECORD, CYCLE 39 + k
  output logic [ROAD_RECORD_BITS-1:0] record
);

  logic        early_valid;
  logic [24:0] early_fields;
  logic        late_valid;
  logic [24:0] late_fields;
  logic        inner_match;
  logic        outer_match;

  // READ REGISTERS
  always_ff @(posedge clk) begin
    inner_read <= inner_rdata;
    outer_read <= outer_rdata;
  end

  // CANDIDATE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      early_valid <= pick_valid;
      late_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_fields <= {pick_hodo, pick_count, pick_position, pick_class, pick_charge, pick_momentum};
    late_fields <= early_fields;
  end

  // MATCH
  assign inner_match = |(inner_read & bin_calo_inner);
  assign outer_match = |(outer_read & bin_calo_outer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (late_valid) begin
      record <= {1'b1, outer_match, inner_match, late_fields};
    end else begin
      record <= '0;
    end
  end

endmodule

// Configuration port, thresholds and counters of one partition.
module trf_part_cfg
  import trf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_idle,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        sram_select,         // configuration port owns the SRAMs
  output logic        dict0_enable,
  output logic        dict1_enable,
  output logic        attr_enable,
  output logic        sram_write,
  output logic [9:0]  sram_addr,
  output logic [31:0] sram_wdata,
  output logic        dict_mask_high,      // write bits 63:32
  output logic        dict_mask_low,       // write bits 31:0
  output logic        dict_capture,        // table read data at the SRAM outputs
  output logic        attr_capture,
  input  logic [63:0] dict0_word,
  input  logic [63:0] dict1_word,
  input  logic [31:0] attr_word,
  output logic [2:0]  match_threshold,
  output logic [1:0]  hodo_window,
  input  logic        anchor_issued,
  input  logic        drop_event,
  input  logic [6:0]  drop_count,
  input  logic [3:0]  admitted_count,
  input  logic [3:0]  refused_count,
  input  logic        bin_loaded
);

  // INPUT REGISTERS
  logic request_valid;
  logic command_stage;   // SRAM access at the pins
  logic return_stage;    // SRAM read data at the outputs
  logic answer_stage;    // read data selected
  logic busy;
  logic request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      sram_select <= 1'b0;
    end else begin
      request_valid <= cfg_req;
      sram_select <= cfg_idle;
    end
  end

  // The request is held from its capture until the answer, since the bus carries it for one cycle only.
  assign busy = request_valid | command_stage | return_stage | answer_stage;

  trf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~busy),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    sram_write <= cfg_write;
    sram_addr <= cfg_addr;
    sram_wdata <= cfg_wdata;
  end

  // DECODE
  logic dict0_hit;
  logic dict1_hit;
  logic attr_hit;
  logic threshold_hit;
  logic window_hit;

  assign dict0_hit = sram_addr[9:7] == 3'b000;
  assign dict1_hit = sram_addr[9:7] == 3'b001;
  assign attr_hit = sram_addr[9:8] == 2'b01;
  assign threshold_hit = sram_addr == 10'h200;
  assign window_hit = sram_addr == 10'h201;

  // SRAM COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dict0_enable <= 1'b0;
      dict1_enable <= 1'b0;
      attr_enable <= 1'b0;
      dict_mask_high <= 1'b0;
      dict_mask_low <= 1'b0;
      command_stage <= 1'b0;
      return_stage <= 1'b0;
      answer_stage <= 1'b0;
    end else begin
      dict0_enable <= request_valid & dict0_hit;
      dict1_enable <= request_valid & dict1_hit;
      attr_enable <= request_valid & attr_hit;
      dict_mask_high <= sram_addr[0];
      dict_mask_low <= ~sram_addr[0];
      command_stage <= request_valid;
      return_stage <= command_stage;
      answer_stage <= return_stage;
    end
  end

  assign dict_capture = return_stage & ~sram_write & (dict0_hit | dict1_hit);
  assign attr_capture = return_stage & ~sram_write & attr_hit;

  // THRESHOLDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_threshold <= MATCH_THRESHOLD_RESET;
      hodo_window <= 2'd0;
    end else if (request_valid && sram_write) begin
      if (threshold_hit) begin
        match_threshold <= sram_wdata[2:0];
      end
      if (window_hit) begin
        hodo_window <= sram_wdata[1:0];
      end
    end
  end

  // COUNTERS
  logic [31:0] roads_tested;
  logic [31:0] anchors_dropped;
  logic [31:0] matches_admitted;
  logic [31:0] matches_refused;
  logic [31:0] part_bins;
  logic        roads_clk;
  logic        dropped_clk;
  logic        matches_clk;
  logic        refused_clk;
  logic        bins_clk;

  trf_clock_gate u_roads_gate (
    .clk         (clk),
    .enable      (anchor_issued),
    .test_enable (scan_en),
    .gated_clk   (roads_clk)
  );

  trf_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop_event & (drop_count != 7'd0)),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  trf_clock_gate u_matches_gate (
    .clk         (clk),
    .enable      (admitted_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (matches_clk)
  );

  trf_clock_gate u_refused_gate (
    .clk         (clk),
    .enable      (refused_count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  trf_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (bin_loaded),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge roads_clk or negedge rst_n) begin
    if (!rst_n) begin
      roads_tested <= 32'd0;
    end else begin
      roads_tested <= roads_tested + 32'(ROADS_PER_ANCHOR);
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchors_dropped <= 32'd0;
    end else begin
      anchors_dropped <= anchors_dropped + 32'(drop_count);
    end
  end

  always_ff @(posedge matches_clk or negedge rst_n) begin
    if (!rst_n) begin
      matches_admitted <= 32'd0;
    end else begin
      matches_admitted <= matches_admitted + 32'(admitted_count);
    end
  end

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      matches_refused <= 32'd0;
    end else begin
      matches_refused <= matches_refused + 32'(refused_count);
    end
  end

  always_ff @(posedge bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_bins <= 32'd0;
    end else begin
      part_bins <= part_bins + 32'd1;
    end
  end

  // READ DATA
  logic [31:0] read_data;
  logic        answer_clk;

  always_comb begin
    read_data = 32'd0;
    if (!sram_write) begin
      if (dict0_hit) begin
        read_data = sram_addr[0] ? dict0_word[63:32] : dict0_word[31:0];
      end else if (dict1_hit) begin
        read_data = sram_addr[0] ? dict1_word[63:32] : dict1_word[31:0];
      end else if (attr_hit) begin
        read_data = attr_word;
      end else begin
        case (sram_addr)
          10'h200: read_data = {29'd0, match_threshold};
          10'h201: read_data = {30'd0, hodo_window};
          10'h280: read_data = roads_tested;
          10'h281: read_data = anchors_dropped;
          10'h282: read_data = matches_admitted;
          10'h283: read_data = matches_refused;
          10'h284: read_data = part_bins;
          default: read_data = 32'd0;
        endcase
      end
    end
  end

  trf_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_stage),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= answer_stage;
    end
  end

endmodule

// Track-road finder partition: segments, road match, candidate queue and best four for 32 wires.
module trf_part
  import trf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sl_valid,
  input  logic [2:0]                sl_index,
  input  logic [SLICE_BITS-1:0]     sl_data,
  output logic [EDGE_BITS-1:0]      edge_lo_out,
  output logic [EDGE_BITS-1:0]      edge_hi_out,
  input  logic [EDGE_BITS-1:0]      edge_lo_in,
  input  logic [EDGE_BITS-1:0]      edge_hi_in,
  input  logic                      hodo_valid,
  input  logic [31:0]               hodo_mask,
  output logic                      cand_valid,
  output logic [BEST*CAND_BITS-1:0] cand_data,
  input  logic                      cfg_idle,
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [9:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  // rst_n is the top's reset request. It turns the memories off at once and clears the registers a cycle later.
  logic core_rst_n;

  trf_reset_delay u_reset (
    .clk       (clk),
    .request_n (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // SEGMENTS
  logic                                  segment_valid;
  logic [2:0]                            segment_index;
  logic [ANCHOR_BITS-1:0]                segments;
  logic                                  load;
  logic [ANCHOR_BITS-1:0]                building_anchors;
  logic [(SUPERLAYERS-1)*PART_WIRES-1:0] active_masks;
  logic [6:0]                            drop_count;

  trf_part_segments u_segments (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sl_valid      (sl_valid),
    .sl_index      (sl_index),
    .sl_data       (sl_data),
    .segment_valid (segment_valid),
    .segment_index (segment_index),
    .segments      (segments)
  );

  trf_part_masks u_masks (
    .clk              (clk),
    .scan_en          (scan_en),
    .segment_valid    (segment_valid),
    .segment_index    (segment_index),
    .segments         (segments),
    .load             (load),
    .building_anchors (building_anchors),
    .active_masks     (active_masks),
    .drop_count       (drop_count),
    .edge_lo_out      (edge_lo_out),
    .edge_hi_out      (edge_hi_out)
  );

  // BIN TIMING
  logic       bin_parity;
  logic       issue_active;
  logic       edge_load;
  logic       drop_event;
  logic       admit_start;
  logic [3:0] admit_index;
  logic       admit_parity;
  logic       read_active;
  logic       read_first;
  logic       read_last;
  logic       read_parity;

  trf_part_control u_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .load         (load),
    .bin_parity   (bin_parity),
    .issue_active (issue_active),
    .edge_load    (edge_load),
    .drop_event   (drop_event),
    .admit_start  (admit_start),
    .admit_index  (admit_index),
    .admit_parity (admit_parity),
    .read_active  (read_active),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_parity  (read_parity)
  );

  // ANCHORS AND WINDOWS
  logic        dict_read_enable;
  logic [5:0]  dict_read_addr;
  logic        dict_read_done;
  logic        window_valid;
  logic [4:0]  window_position;
  logic [1:0]  window_slope;
  logic        window_near1;
  logic [63:0] window_near;

  trf_part_anchors u_anchors (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .load             (load),
    .building_anchors (building_anchors),
    .active_masks     (active_masks),
    .issue_active     (issue_active),
    .edge_load        (edge_load),
    .edge_lo_in       (edge_lo_in),
    .edge_hi_in       (edge_hi_in),
    .dict_read_enable (dict_read_enable),
    .dict_read_addr   (dict_read_addr),
    .dict_capture     (dict_read_done),
    .window_valid     (window_valid),
    .window_position  (window_position),
    .window_slope     (window_slope),
    .window_near1     (window_near1),
    .window_near      (window_near)
  );

  // CONFIGURATION
  logic        sram_select;
  logic        dict0_cfg_enable;
  logic        dict1_cfg_enable;
  logic        attr_cfg_enable;
  logic        sram_write;
  logic [9:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        dict_mask_high;
  logic        dict_mask_low;
  logic        dict_cfg_capture;
  logic        attr_cfg_capture;
  logic [63:0] dict0_word;
  logic [63:0] dict1_word;
  logic [31:0] attr_word;
  logic [2:0]  match_threshold;
  logic [1:0]  hodo_window;
  logic [3:0]  admitted_count;
  logic [3:0]  refused_count;

  trf_part_cfg u_cfg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_idle        (cfg_idle),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .sram_select     (sram_select),
    .dict0_enable    (dict0_cfg_enable),
    .dict1_enable    (dict1_cfg_enable),
    .attr_enable     (attr_cfg_enable),
    .sram_write      (sram_write),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .dict_mask_high  (dict_mask_high),
    .dict_mask_low   (dict_mask_low),
    .dict_capture    (dict_cfg_capture),
    .attr_capture    (attr_cfg_capture),
    .dict0_word      (dict0_word),
    .dict1_word      (dict1_word),
    .attr_word       (attr_word),
    .match_threshold (match_threshold),
    .hodo_window     (hodo_window),
    .anchor_issued   (dict_read_enable),
    .drop_event      (drop_event),
    .drop_count      (drop_count),
    .admitted_count  (admitted_count),
    .refused_count   (refused_count),
    .bin_loaded      (load)
  );

  // DICTIONARY
  logic [63:0] dict0_rdata;
  logic [63:0] dict1_rdata;

  trf_sram_64x64 u_dict0 (
    .clk         (clk),
    .request_n   (rst_n),
    .cfg_select  (sram_select),
    .read_enable (dict_read_enable),
    .read_addr   (dict_read_addr),
    .cfg_enable  (dict0_cfg_enable),
    .cfg_write   (sram_write),
    .cfg_addr    (sram_addr[6:1]),
    .cfg_wdata   ({sram_wdata, sram_wdata}),
    .cfg_mask    ({{32{dict_mask_high}}, {32{dict_mask_low}}}),
    .rdata       (dict0_rdata)
  );

  trf_sram_64x64 u_dict1 (
    .clk         (clk),
    .request_n   (rst_n),
    .cfg_select  (sram_select),
    .read_enable (dict_read_enable),
    .read_addr   (dict_read_addr),
    .cfg_enable  (dict1_cfg_enable),
    .cfg_write   (sram_write),
    .cfg_addr    (sram_addr[6:1]),
    .cfg_wdata   ({sram_wdata, sram_wdata}),
    .cfg_mask    ({{32{dict_mask_high}}, {32{dict_mask_low}}}),
    .rdata       (dict1_rdata)
  );

  // SLOT CHECK
  logic        match_valid;
  logic [4:0]  match_position;
  logic [1:0]  match_slope;
  logic [7:0]  match_found;
  logic [20:0] match_rank;
  logic [3:0]  match_total;
  logic [23:0] match_count;
  logic [63:0] match_class;

  trf_part_slots u_slots (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dict_capture    (dict_read_done | dict_cfg_capture),
    .dict0_rdata     (dict0_rdata),
    .dict1_rdata     (dict1_rdata),
    .dict0_word      (dict0_word),
    .dict1_word      (dict1_word),
    .window_valid    (window_valid),
    .window_position (window_position),
    .window_slope    (window_slope),
    .window_near1    (window_near1),
    .window_near     (window_near),
    .match_threshold (match_threshold),
    .match_valid     (match_valid),
    .match_position  (match_position),
    .match_slope     (match_slope),
    .match_found     (match_found),
    .match_rank      (match_rank),
    .match_total     (match_total),
    .match_count     (match_count),
    .match_class     (match_class)
  );

  // CANDIDATE QUEUE
  logic [1:0] overflow;
  logic       entry_valid;
  logic [7:0] entry_class;
  logic [2:0] entry_count;
  logic [4:0] entry_position;
  logic [1:0] entry_slope;
  logic       entry_active;
  logic       entry_first;
  logic       entry_last;
  logic       entry_parity;

  trf_part_queue u_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .match_valid    (match_valid),
    .match_position (match_position),
    .match_slope    (match_slope),
    .match_found    (match_found),
    .match_rank     (match_rank),
    .match_total    (match_total),
    .match_count    (match_count),
    .match_class    (match_class),
    .bin_parity     (bin_parity),
    .drop_event     (drop_event),
    .drop_any       (drop_count != 7'd0),
    .admit_start    (admit_start),
    .admit_index    (admit_index),
    .admit_parity   (admit_parity),
    .read_active    (read_active),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_parity    (read_parity),
    .admitted_count (admitted_count),
    .refused_count  (refused_count),
    .overflow       (overflow),
    .entry_valid    (entry_valid),
    .entry_class    (entry_class),
    .entry_count    (entry_count),
    .entry_position (entry_position),
    .entry_slope    (entry_slope),
    .entry_active   (entry_active),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_parity   (entry_parity)
  );

  // ATTRIBUTES
  logic [31:0] attr_rdata;

  trf_sram_256x32 u_attr (
    .clk         (clk),
    .request_n   (rst_n),
    .cfg_select  (sram_select),
    .read_enable (entry_valid),
    .read_addr   (entry_class),
    .cfg_enable  (attr_cfg_enable),
    .cfg_write   (sram_write),
    .cfg_addr    (sram_addr[7:0]),
    .cfg_wdata   (sram_wdata),
    .cfg_mask    ('1),
    .rdata       (attr_rdata)
  );

  // SCORE AND BEST FOUR
  trf_part_score u_score (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hodo_valid     (hodo_valid),
    .hodo_mask      (hodo_mask),
    .bin_parity     (bin_parity),
    .hodo_window    (hodo_window),
    .entry_valid    (entry_valid),
    .entry_class    (entry_class),
    .entry_count    (entry_count),
    .entry_position (entry_position),
    .entry_slope    (entry_slope),
    .entry_active   (entry_active),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_parity   (entry_parity),
    .attr_capture   (attr_cfg_capture),
    .attr_rdata     (attr_rdata),
    .attr_word      (attr_word),
    .overflow       (overflow),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data)
  );

endmodule

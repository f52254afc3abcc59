// Top of the track-road finder: hit slicing, mask ring, merge, calorimeter check, triggers and the APB slave.
module trf_top
  import trf_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // HITS, WEST
  input  logic         hit_valid,
  input  logic         hit_sob,
  input  logic [383:0] hit_data,

  // MASKS, EAST
  input  logic         mask_valid,
  input  logic [95:0]  mask_data,

  // ROADS, EAST
  output logic         road_valid,
  output logic         road_first,
  output logic [127:0] road_data,

  // APB, SOUTH
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,      // not used
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // TEST, NORTH
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  // RESETS
  logic core_request_n;
  logic core_rst_n;
  logic apb_rst_n;

  // HANDSHAKE
  logic        request;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_strobe;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready;
  logic        ready_echo;

  // SETTINGS AND COUNTER EVENTS
  logic                   run_enable;
  logic [1:0]             hodo_skew;
  logic [1:0]             calo_skew;
  logic [TRIGGERS*20-1:0] trigger_cfg;
  logic [7:0]             bins_count;
  logic                   bin_accept;
  logic                   beat_accept;
  logic                   beat_ignored;
  logic                   active;

  // BIN STATE AND TIMELINE
  logic        run_sampled;
  logic        bin_open;
  logic [3:0]  beat_count;
  logic        start_pending;
  logic        start;
  logic        complete;
  logic [7:0]  complete_tag;
  logic        complete_first;
  logic [52:2] stage;

  // SLICES
  logic [5:0]            held_low [PARTS];
  logic [5:0]            held_high [PARTS];
  logic [5:0]            beat_low [PARTS];
  logic [5:0]            beat_high [PARTS];
  logic [PARTS-1:0]      sl_valid;
  logic [2:0]            sl_index [PARTS];
  logic [SLICE_BITS-1:0] sl_data [PARTS];

  // MASK EDGES
  logic [PARTS*EDGE_BITS-1:0] edge_lo_out;
  logic [PARTS*EDGE_BITS-1:0] edge_hi_out;
  logic [PARTS*EDGE_BITS-1:0] edge_lo_in;
  logic [PARTS*EDGE_BITS-1:0] edge_hi_in;

  // MASKS
  logic        hodo_valid;
  logic [31:0] hodo_mask;
  logic [31:0] calo_inner;
  logic [31:0] calo_outer;
  logic        hodo_missing;
  logic        calo_missing;
  logic [7:0]  bin_tag;
  logic        bin_first;
  logic        bin_hodo_missing;
  logic        bin_calo_missing;
  logic [31:0] bin_calo_inner;
  logic [31:0] bin_calo_outer;

  // CONFIGURATION BUS
  logic              cfg_idle;
  logic              idle_entry;
  logic [PARTS-1:0]  cfg_req;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [PARTS-1:0]  cfg_ack;
  logic [PARTS*32-1:0] cfg_rdata;
  logic              calo_inner_enable;
  logic              calo_outer_enable;

  // CANDIDATES
  logic [PARTS-1:0]                cand_valid;
  logic [BEST*CAND_BITS-1:0]       cand_data [PARTS];
  logic [PARTS-1:0]                list_valid;
  logic [PARTS*BEST*CAND_BITS-1:0] lists;
  logic                            pick_valid;
  logic [7:0]                      pick_class;
  logic [6:0]                      pick_position;
  logic [2:0]                      pick_count;
  logic                            pick_hodo;
  logic [4:0]                      pick_momentum;
  logic                            pick_charge;
  logic [7:0]                      pick_region;
  logic                            overflow;
  logic [31:0]                     inner_rdata;
  logic [31:0]                     outer_rdata;
  logic [31:0]                     inner_read;
  logic [31:0]                     outer_read;
  logic [ROAD_RECORD_BITS-1:0]     record;
  logic [TRIGGERS-1:0]             trigger_bits;

  // RESET SYNCHRONIZERS
  trf_core_reset u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .request_n (core_request_n),
    .rst_n_out (core_rst_n)
  );

  trf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB SLAVE
  trf_apb u_apb (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .scan_en        (scan_en),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strobe (request_strobe),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .core_ready     (core_ready),
    .ready_echo     (ready_echo)
  );

  // CONFIGURATION
  trf_cfg u_cfg (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .core_ready        (core_ready),
    .ready_echo        (ready_echo),
    .bin_accept        (bin_accept),
    .beat_accept       (beat_accept),
    .beat_ignored      (beat_ignored),
    .hodo_missing      (hodo_missing),
    .calo_missing      (calo_missing),
    .active            (active),
    .run_enable        (run_enable),
    .hodo_skew         (hodo_skew),
    .calo_skew         (calo_skew),
    .trigger_cfg       (trigger_cfg),
    .bins_count        (bins_count),
    .idle_entry        (idle_entry),
    .cfg_idle          (cfg_idle),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .calo_inner_enable (calo_inner_enable),
    .calo_outer_enable (calo_outer_enable),
    .calo_inner_read   (inner_read),
    .calo_outer_read   (outer_read)
  );

  // BINS
  trf_top_bins u_bins (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hit_valid      (hit_valid),
    .hit_sob        (hit_sob),
    .run_enable     (run_enable),
    .idle_entry     (idle_entry),
    .bins_count     (bins_count),
    .run_sampled    (run_sampled),
    .bin_open       (bin_open),
    .beat_count     (beat_count),
    .start_pending  (start_pending),
    .start          (start),
    .bin_accept     (bin_accept),
    .beat_accept    (beat_accept),
    .beat_ignored   (beat_ignored),
    .complete       (complete),
    .complete_tag   (complete_tag),
    .complete_first (complete_first),
    .stage          (stage),
    .active         (active)
  );

  // SLICE UNITS
  trf_top_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_sob       (hit_sob),
    .hit_wires     ({hit_data[287:256], hit_data[159:128], hit_data[31:0]}),
    .run_sampled   (run_sampled),
    .bin_open      (bin_open),
    .beat_count    (beat_count),
    .start_pending (start_pending),
    .held_low      (held_low[0]),
    .held_high     (held_high[0]),
    .beat_low      (beat_low[0]),
    .beat_high     (beat_high[0]),
    .below_held    (6'd0),
    .below_beat    (6'd0),
    .above_held    (held_low[1]),
    .above_beat    (beat_low[1]),
    .sl_valid      (sl_valid[0]),
    .sl_index      (sl_index[0]),
    .sl_data       (sl_data[0])
  );

  trf_top_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_sob       (hit_sob),
    .hit_wires     ({hit_data[319:288], hit_data[191:160], hit_data[63:32]}),
    .run_sampled   (run_sampled),
    .bin_open      (bin_open),
    .beat_count    (beat_count),
    .start_pending (start_pending),
    .held_low      (held_low[1]),
    .held_high     (held_high[1]),
    .beat_low      (beat_low[1]),
    .beat_high     (beat_high[1]),
    .below_held    (held_high[0]),
    .below_beat    (beat_high[0]),
    .above_held    (held_low[2]),
    .above_beat    (beat_low[2]),
    .sl_valid      (sl_valid[1]),
    .sl_index      (sl_index[1]),
    .sl_data       (sl_data[1])
  );

  trf_top_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_sob       (hit_sob),
    .hit_wires     ({hit_data[351:320], hit_data[223:192], hit_data[95:64]}),
    .run_sampled   (run_sampled),
    .bin_open      (bin_open),
    .beat_count    (beat_count),
    .start_pending (start_pending),
    .held_low      (held_low[2]),
    .held_high     (held_high[2]),
    .beat_low      (beat_low[2]),
    .beat_high     (beat_high[2]),
    .below_held    (held_high[1]),
    .below_beat    (beat_high[1]),
    .above_held    (held_low[3]),
    .above_beat    (beat_low[3]),
    .sl_valid      (sl_valid[2]),
    .sl_index      (sl_index[2]),
    .sl_data       (sl_data[2])
  );

  trf_top_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_sob       (hit_sob),
    .hit_wires     ({hit_data[383:352], hit_data[255:224], hit_data[127:96]}),
    .run_sampled   (run_sampled),
    .bin_open      (bin_open),
    .beat_count    (beat_count),
    .start_pending (start_pending),
    .held_low      (held_low[3]),
    .held_high     (held_high[3]),
    .beat_low      (beat_low[3]),
    .beat_high     (beat_high[3]),
    .below_held    (held_high[2]),
    .below_beat    (beat_high[2]),
    .above_held    (6'd0),
    .above_beat    (6'd0),
    .sl_valid      (sl_valid[3]),
    .sl_index      (sl_index[3]),
    .sl_data       (sl_data[3])
  );

  // PARTITIONS
  trf_part u_part0 (
    .clk         (clk),
    .rst_n       (core_request_n),
    .sl_valid    (sl_valid[0]),
    .sl_index    (sl_index[0]),
    .sl_data     (sl_data[0]),
    .edge_lo_out (edge_lo_out[44:0]),
    .edge_hi_out (edge_hi_out[44:0]),
    .edge_lo_in  (edge_lo_in[44:0]),
    .edge_hi_in  (edge_hi_in[44:0]),
    .hodo_valid  (hodo_valid),
    .hodo_mask   (hodo_mask),
    .cand_valid  (cand_valid[0]),
    .cand_data   (cand_data[0]),
    .cfg_idle    (cfg_idle),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:0]),
    .scan_out    (scan_out[15:0])
  );

  trf_part u_part1 (
    .clk         (clk),
    .rst_n       (core_request_n),
    .sl_valid    (sl_valid[1]),
    .sl_index    (sl_index[1]),
    .sl_data     (sl_data[1]),
    .edge_lo_out (edge_lo_out[89:45]),
    .edge_hi_out (edge_hi_out[89:45]),
    .edge_lo_in  (edge_lo_in[89:45]),
    .edge_hi_in  (edge_hi_in[89:45]),
    .hodo_valid  (hodo_valid),
    .hodo_mask   (hodo_mask),
    .cand_valid  (cand_valid[1]),
    .cand_data   (cand_data[1]),
    .cfg_idle    (cfg_idle),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:16]),
    .scan_out    (scan_out[31:16])
  );

  trf_part u_part2 (
    .clk         (clk),
    .rst_n       (core_request_n),
    .sl_valid    (sl_valid[2]),
    .sl_index    (sl_index[2]),
    .sl_data     (sl_data[2]),
    .edge_lo_out (edge_lo_out[134:90]),
    .edge_hi_out (edge_hi_out[134:90]),
    .edge_lo_in  (edge_lo_in[134:90]),
    .edge_hi_in  (edge_hi_in[134:90]),
    .hodo_valid  (hodo_valid),
    .hodo_mask   (hodo_mask),
    .cand_valid  (cand_valid[2]),
    .cand_data   (cand_data[2]),
    .cfg_idle    (cfg_idle),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[47:32]),
    .scan_out    (scan_out[47:32])
  );

  trf_part u_part3 (
    .clk         (clk),
    .rst_n       (core_request_n),
    .sl_valid    (sl_valid[3]),
    .sl_index    (sl_index[3]),
    .sl_data     (sl_data[3]),
    .edge_lo_out (edge_lo_out[179:135]),
    .edge_hi_out (edge_hi_out[179:135]),
    .edge_lo_in  (edge_lo_in[179:135]),
    .edge_hi_in  (edge_hi_in[179:135]),
    .hodo_valid  (hodo_valid),
    .hodo_mask   (hodo_mask),
    .cand_valid  (cand_valid[3]),
    .cand_data   (cand_data[3]),
    .cfg_idle    (cfg_idle),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[63:48]),
    .scan_out    (scan_out[63:48])
  );

  // MASK EDGES
  trf_top_edges u_edges (
    .clk         (clk),
    .edge_lo_out (edge_lo_out),
    .edge_hi_out (edge_hi_out),
    .edge_lo_in  (edge_lo_in),
    .edge_hi_in  (edge_hi_in)
  );

  // MASK RING
  trf_top_mask_ring u_mask_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mask_valid   (mask_valid),
    .mask_data    (mask_data),
    .run_sampled  (run_sampled),
    .start        (start),
    .copy         (stage[3]),
    .hodo_skew    (hodo_skew),
    .calo_skew    (calo_skew),
    .hodo_valid   (hodo_valid),
    .hodo_mask    (hodo_mask),
    .calo_inner   (calo_inner),
    .calo_outer   (calo_outer),
    .hodo_missing (hodo_missing),
    .calo_missing (calo_missing)
  );

  trf_top_bin_data u_bin_data (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .complete         (complete),
    .complete_tag     (complete_tag),
    .complete_first   (complete_first),
    .copy             (stage[3]),
    .hodo_missing     (hodo_missing),
    .calo_missing     (calo_missing),
    .calo_inner       (calo_inner),
    .calo_outer       (calo_outer),
    .release_bin      (stage[51]),
    .bin_tag          (bin_tag),
    .bin_first        (bin_first),
    .bin_hodo_missing (bin_hodo_missing),
    .bin_calo_missing (bin_calo_missing),
    .bin_calo_inner   (bin_calo_inner),
    .bin_calo_outer   (bin_calo_outer)
  );

  // CAPTURE
  trf_top_capture u_capture0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture    (stage[38]),
    .cand_valid (cand_valid[0]),
    .cand_data  (cand_data[0]),
    .list_valid (list_valid[0]),
    .list       (lists[159:0])
  );

  trf_top_capture u_capture1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture    (stage[38]),
    .cand_valid (cand_valid[1]),
    .cand_data  (cand_data[1]),
    .list_valid (list_valid[1]),
    .list       (lists[319:160])
  );

  trf_top_capture u_capture2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture    (stage[38]),
    .cand_valid (cand_valid[2]),
    .cand_data  (cand_data[2]),
    .list_valid (list_valid[2]),
    .list       (lists[479:320])
  );

  trf_top_capture u_capture3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .capture    (stage[38]),
    .cand_valid (cand_valid[3]),
    .cand_data  (cand_data[3]),
    .list_valid (list_valid[3]),
    .list       (lists[639:480])
  );

  // MERGE
  trf_top_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .capture       (stage[38]),
    .pop           (|stage[46:39]),
    .list_valid    (list_valid),
    .lists         (lists),
    .pick_valid    (pick_valid),
    .pick_class    (pick_class),
    .pick_position (pick_position),
    .pick_count    (pick_count),
    .pick_hodo     (pick_hodo),
    .pick_momentum (pick_momentum),
    .pick_charge   (pick_charge),
    .pick_region   (pick_region),
    .overflow      (overflow)
  );

  // CALORIMETER TABLES
  trf_sram_256x32 u_calo_inner (
    .clk         (clk),
    .request_n   (core_request_n),
    .cfg_select  (cfg_idle),
    .read_enable (pick_valid),
    .read_addr   (pick_region),
    .cfg_enable  (calo_inner_enable),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[7:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_mask    (32'hffff_ffff),
    .rdata       (inner_rdata)
  );

  trf_sram_256x32 u_calo_outer (
    .clk         (clk),
    .request_n   (core_request_n),
    .cfg_select  (cfg_idle),
    .read_enable (pick_valid),
    .read_addr   (pick_region),
    .cfg_enable  (calo_outer_enable),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[7:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_mask    (32'hffff_ffff),
    .rdata       (outer_rdata)
  );

  trf_top_calo u_calo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pick_valid     (pick_valid),
    .pick_class     (pick_class),
    .pick_position  (pick_position),
    .pick_count     (pick_count),
    .pick_hodo      (pick_hodo),
    .pick_momentum  (pick_momentum),
    .pick_charge    (pick_charge),
    .inner_rdata    (inner_rdata),
    .outer_rdata    (outer_rdata),
    .bin_calo_inner (bin_calo_inner),
    .bin_calo_outer (bin_calo_outer),
    .inner_read     (inner_read),
    .outer_read     (outer_read),
    .record         (record)
  );

  // TRIGGERS
  trf_top_trigger u_trigger (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (stage[42]),
    .step         (|stage[50:43]),
    .record       (record),
    .trigger_cfg  (trigger_cfg),
    .trigger_bits (trigger_bits)
  );

  // ROAD OUTPUT
  trf_top_road u_road (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .step         (|stage[50:43]),
    .record       (record),
    .load         (stage[51]),
    .second       (stage[52]),
    .bin_tag      (bin_tag),
    .trigger_bits (trigger_bits),
    .overflow     (overflow),
    .hodo_missing (bin_hodo_missing),
    .calo_missing (bin_calo_missing),
    .first        (bin_first),
    .road_valid   (road_valid),
    .road_first   (road_first),
    .road_data    (road_data)
  );

  // SCAN
  // Chains are stitched after synthesis; the top's own outputs stay low until then.
  assign scan_out[79:64] = '0;

endmodule

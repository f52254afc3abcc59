--- a/rtl/trf_part.sv
+++ b/rtl/trf_part.sv
@@ -156,6 +156,7 @@
   logic [31:0] attr_word;
   logic [2:0]  match_threshold;
   logic [1:0]  hodo_window;
+  logic        hodo_only;
   logic [3:0]  admitted_count;
   logic [3:0]  refused_count;
 
@@ -186,6 +187,7 @@
     .attr_word       (attr_word),
     .match_threshold (match_threshold),
     .hodo_window     (hodo_window),
+    .hodo_only       (hodo_only),
     .anchor_issued   (dict_read_enable),
     .drop_event      (drop_event),
     .drop_count      (drop_count),
@@ -335,6 +337,7 @@
     .hodo_mask      (hodo_mask),
     .bin_parity     (bin_parity),
     .hodo_window    (hodo_window),
+    .hodo_only      (hodo_only),
     .entry_valid    (entry_valid),
     .entry_class    (entry_class),
     .entry_count    (entry_count),
--- a/rtl/trf_part_cfg.sv
+++ b/rtl/trf_part_cfg.sv
@@ -28,6 +28,7 @@
   input  logic [31:0] attr_word,
   output logic [2:0]  match_threshold,
   output logic [1:0]  hodo_window,
+  output logic        hodo_only,
   input  logic        anchor_issued,
   input  logic        drop_event,
   input  logic [6:0]  drop_count,
@@ -114,12 +115,14 @@
     if (!rst_n) begin
       match_threshold <= MATCH_THRESHOLD_RESET;
       hodo_window <= 2'd0;
+      hodo_only <= 1'b0;
     end else if (request_valid && sram_write) begin
       if (threshold_hit) begin
         match_threshold <= sram_wdata[2:0];
       end
       if (window_hit) begin
         hodo_window <= sram_wdata[1:0];
+        hodo_only <= sram_wdata[2];
       end
     end
   end
@@ -227,7 +230,7 @@
       end else begin
         case (sram_addr)
           10'h200: read_data = {29'd0, match_threshold};
-          10'h201: read_data = {30'd0, hodo_window};
+          10'h201: read_data = {29'd0, hodo_only, hodo_window};
           10'h280: read_data = roads_tested;
           10'h281: read_data = anchors_dropped;
           10'h282: read_data = matches_admitted;
--- a/rtl/trf_part_score.sv
+++ b/rtl/trf_part_score.sv
@@ -9,6 +9,7 @@
   input  logic [31:0]               hodo_mask,
   input  logic                      bin_parity,
   input  logic [1:0]                hodo_window,
+  input  logic                      hodo_only,
   input  logic                      entry_valid,
   input  logic [7:0]                entry_class,
   input  logic [2:0]                entry_count,
@@ -182,6 +183,10 @@
   logic [RECORD_BITS-1:0] best [BEST];
   logic [RECORD_BITS-1:0] best_next [BEST];
   logic                   best_clk;
+  logic                   entering;
+
+  // With hodo_only set, a candidate without a hodoscope hit was read but is not entered.
+  assign entering = scored_valid & ~(hodo_only & ~scored[18]);
 
   always_comb begin
     logic [RECORD_BITS-1:0] kept [BEST];
@@ -193,9 +198,9 @@
       // score is 2 * count + hodoscope bit; an earlier read stays ahead on a tie
       ahead[t] = kept[t][VALID_BIT] & ({kept[t][17:15], kept[t][18]} >= {arriving[17:15], arriving[18]});
     end
-    best_next[0] = (scored_valid && !ahead[0]) ? arriving : kept[0];
+    best_next[0] = (entering && !ahead[0]) ? arriving : kept[0];
     for (int t = 1; t < BEST; t++) begin
-      if (!scored_valid || ahead[t]) begin
+      if (!entering || ahead[t]) begin
         best_next[t] = kept[t];
       end else if (ahead[t-1]) begin
         best_next[t] = arriving;

--- a/rtl/trf_top_mask_ring.sv
+++ b/rtl/trf_top_mask_ring.sv
@@ -87,8 +87,10 @@
   assign calo_index = window - calo_skew;
   assign hodo_bypass = write & (hodo_skew == 2'd0);
   assign calo_bypass = write & (calo_skew == 2'd0);
-  assign hodo_present = ~stale_copy & (hodo_bypass | entry_full[hodo_index]);
-  assign calo_present = ~stale_copy & (calo_bypass | entry_full[calo_index]);
+  // The input closes in the first cycle with run enable clear, and the entries clear only at its end,
+  // so a copy in that cycle must not read them.
+  assign hodo_present = run_sampled & ~stale_copy & (hodo_bypass | entry_full[hodo_index]);
+  assign calo_present = run_sampled & ~stale_copy & (calo_bypass | entry_full[calo_index]);
 
   always_comb begin
     hodo_field = '0;

source flow/stages/start.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set changed {}

source eco/patch_lib.tcl

# SPARES OF THE PATCH
# An inverter and a NAND2 of group 10, the nearest group to the mask ring. Every existing net that the
# patch touches is routed on Metal1 to Metal3 in release 1.1, so that routing it again stays on the
# ECO's layers.
claim_spares {spare_g10_inv_1 spare_g10_nand2_1}

# RING READ GATED BY RUN ENABLE
# _01493_ is the ring's stale_copy, start_recent or start, which blocks both present terms. Its start_recent
# input becomes start_recent or not run_sampled, so that no copy reads the ring in a cycle with run enable
# clear. start implies run_sampled, so the term equals the patched RTL's. The path from start_recent has
# about 1.4 ns of slack at the slow corner, where the path from start has 0.2 ns, so the gates go on the
# first. _01493_ keeps its pins and its release wiring.
connect_pin spare_g10_inv_1 A u_mask_ring.start_recent
connect_pin spare_g10_inv_1 Y u_mask_ring.start_recent_n
connect_pin spare_g10_nand2_1 A u_mask_ring.start_recent_n
connect_pin spare_g10_nand2_1 B u_bins.run_sampled
connect_pin spare_g10_nand2_1 Y u_mask_ring.start_recent_run
connect_pin remap14712 A u_mask_ring.start_recent_run

write_patch

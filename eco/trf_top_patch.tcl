source flow/stages/start.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set changed {}

source eco/patch_lib.tcl

# SPARES OF THE PATCH
# The flip-flop, an inverter and a NAND2 of group 10, the nearest group to the mask ring. Every existing
# net that the patch touches is routed on Metal1 to Metal3 in release 1.1, so that routing it again stays
# on the ECO's layers.
claim_spares {spare_g10_flop_0 spare_g10_inv_1 spare_g10_nand2_1}

# COPY OF RUN_SAMPLED
# run_sampled drives the bin, slice and mask counter paths with about 0.3 ns of setup slack at the slow
# corner, and its flip-flop lies 500 um from the group, so it takes no new load. The spare flip-flop
# registers run enable as run_sampled does, from net6667 (a buffered copy of u_cfg.run_enable, 3.3 ns of
# slack), on clk and with the core reset of the neighbouring registers, so it holds run_sampled's value
# in every cycle. It stays off the scan chains with scan enable on its tie. Scan data takes the same net as
# D, because with scan data on the tie beside D the router could not reach D without a short.
connect_pin spare_g10_flop_0 D net6667
connect_pin spare_g10_flop_0 SCD net6667
connect_pin spare_g10_flop_0 RESET_B clknet_leaf_140__02362_
connect_pin spare_g10_flop_0 Q u_mask_ring.run_copy

# RING READ GATED BY RUN ENABLE
# _01493_ is the ring's stale_copy, start_recent or start, which blocks both present terms. Its start_recent
# input becomes start_recent or not run_sampled, so that no copy reads the ring in a cycle with run enable
# clear. start implies run_sampled, so the term equals the patched RTL's. The path from start_recent has
# about 1.4 ns of slack at the slow corner, where the path from start has 0.2 ns, so the gates go on the
# first. _01493_ keeps its pins and its release wiring.
connect_pin spare_g10_inv_1 A u_mask_ring.start_recent
connect_pin spare_g10_inv_1 Y u_mask_ring.start_recent_n
connect_pin spare_g10_nand2_1 A u_mask_ring.start_recent_n
connect_pin spare_g10_nand2_1 B u_mask_ring.run_copy
connect_pin spare_g10_nand2_1 Y u_mask_ring.start_recent_run
connect_pin remap14712 A u_mask_ring.start_recent_run

write_patch

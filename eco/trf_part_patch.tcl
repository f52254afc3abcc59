source flow/stages/start.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set changed {}

source eco/patch_lib.tcl

# SPARES OF THE PATCH
# The group next to the configuration decode holds the register and its read-back, the group next to
# the best-four logic the entry condition. Every existing net that the patch touches is routed on Metal1
# to Metal3 in release 1.1, so that routing it again stays on the ECO's layers.
claim_spares {spare_g19_flop_0 spare_g19_inv_0 spare_g19_nand2_0 spare_g19_mux2_0 spare_g17_inv_0 spare_g17_a21oi_0}

# HODO_ONLY REGISTER
# Written like HODO_WINDOW: the scan enable of the spare flip-flop takes the window's write enable
# (_01347_ is its complement) and its scan data bit 2 of the write data (net2134, after two inverters),
# while D holds the value. Reset is the core reset of the neighbouring registers.
set hodo_only u_cfg.hodo_only
connect_pin spare_g19_inv_0 A _01347_
connect_pin spare_g19_inv_0 Y u_cfg.hodo_only_write
connect_pin spare_g19_flop_0 Q $hodo_only
connect_pin spare_g19_flop_0 D $hodo_only
connect_pin spare_g19_flop_0 SCE u_cfg.hodo_only_write
connect_pin spare_g19_flop_0 SCD net2134
connect_pin spare_g19_flop_0 RESET_B clknet_leaf_394__01282_

# READ-BACK OF BIT 2
# _13258_ forms bit 2 of the answer as not ((_00978_ and _00985_) or write). _00949_ selects local
# address 0x201. With HODO_ONLY set and 0x201 addressed, _00978_ is held at 0 on its way to _13258_, so
# a read returns 1 and a write still leaves 0.
connect_pin spare_g19_nand2_0 A $hodo_only
connect_pin spare_g19_nand2_0 B _00949_
connect_pin spare_g19_nand2_0 Y u_cfg.hodo_only_read_n
connect_pin spare_g19_mux2_0 S u_cfg.hodo_only_read_n
connect_pin spare_g19_mux2_0 A1 _00978_
connect_pin spare_g19_mux2_0 X u_cfg.read_data_2_term
connect_pin _13258_ A1 u_cfg.read_data_2_term

# ENTRY TO THE BEST FOUR
# entering = scored_valid and not (HODO_ONLY and no hodoscope hit); _09872_ is the inverted hodoscope
# bit of the scored candidate. Every gate of the best-four update that read scored_valid reads entering.
connect_pin spare_g17_inv_0 A u_score.scored_valid
connect_pin spare_g17_inv_0 Y u_score.scored_valid_n
connect_pin spare_g17_a21oi_0 A1 $hodo_only
connect_pin spare_g17_a21oi_0 A2 _09872_
connect_pin spare_g17_a21oi_0 B1 u_score.scored_valid_n
connect_pin spare_g17_a21oi_0 Y u_score.entering
move_loads u_score.scored_valid u_score.entering {{_22377_ A1} {_22242_ B} {_22065_ B} {_22064_ B} {_21877_ A}}

write_patch

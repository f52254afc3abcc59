# PLACEMENT
set place_density 0.62

# REPAIR
# Setup slack that repair before the tree aims for.
set setup_margin 0.0

# Cells the placement steps must not choose.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

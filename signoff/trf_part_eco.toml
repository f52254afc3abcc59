include = "signoff/trf_part.limits.toml"
design = "designs/trf_part_eco.json"

[vars]
final = "build/eco/trf_part/final"
synth = "build/eco/trf_part/synth"

[files]
synth = "$synth/trf_part.v"
def = "$final/trf_part.def"
gds = "$final/trf_part.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/trf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_part.shift.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["sl_data[0]", "sl_data[1]", "sl_data[34]", "sl_data[35]", "sl_data[36]", "sl_data[37]", "sl_data[71]", "sl_data[72]", "sl_data[107]", "sl_data[108]", "sl_data[143]"]
reason = "overlap wires that no slope pattern reaches: layer 0 looks at offset 0 only, layer 1 at 0 and +1, and layers 2 and 3 at -1 to +1"

[[allow]]
what = "unread_input"
names = ["edge_lo_in[0]", "edge_lo_in[1]", "edge_lo_in[2]", "edge_lo_in[3]", "edge_lo_in[4]", "edge_lo_in[5]", "edge_lo_in[6]", "edge_lo_in[7]", "edge_hi_in[1]", "edge_hi_in[2]", "edge_hi_in[3]", "edge_hi_in[4]", "edge_hi_in[5]", "edge_hi_in[6]", "edge_hi_in[7]", "edge_hi_in[8]", "edge_hi_in[17]", "edge_hi_in[26]", "edge_hi_in[35]", "edge_hi_in[44]"]
reason = "edge positions that no slot reaches: superlayer 1 is checked at the anchor only (-1 to 32), and no slot goes past position 39"


# RELEASE 1.2
# A metal-only ECO on the routed, filled release 1.1 partition: spare cells joined on the ECO's layers.
[frozen]
start = "build/trf_part/final/trf_part.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is the release 1.1 base masks with new wires between spare cells; every net that the change touches runs on Metal1 to Metal3 in release 1.1, so the new wires and the fill redrawn along them stay on Metal1 to Metal3 with Via1 and Via2, and every layer above is kept"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Mutants of the lines that the ECO changed, planted in its RTL patch
[[fault]]
patch = "tests/faults/eco_hodo_only_read_stuck_0.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hodo_only_reset_1.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hodo_only_rule_hit_inverted.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hodo_only_rule_stuck_0.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hodo_only_rule_stuck_1.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_hodo_only_write_lost.patch"
build = "make eco-sources"
fails = "bench"

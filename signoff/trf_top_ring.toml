include = "signoff/trf_top.limits.toml"
design = "design_eco.json"
patience = 2

[vars]
final = "build/eco/trf_top/final"
part = "build/eco/trf_part"
synth = "build/eco/trf_top/synth"

[files]
synth = "$synth/trf_top.v"
def = "$final/trf_top.def"
gds = "$final/trf_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "trf_part"
lef = "$part/views/trf_part.lef"
gds = "$part/final/trf_part.gds"
lib = { slow = "$part/views/trf_part_slow.lib", typical = "$part/views/trf_part_typ.lib", fast = "$part/views/trf_part_fast.lib" }
report = "build/eco/signoff/trf_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/trf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the block grants every APB4 protection level alike, so pprot is not decoded"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.u_ready_sync.data_out", "u_cfg.acknowledge", "u_cfg.core_ready"]
reason = "levels of the four-phase APB handshake (request, acknowledge, core ready and its echo), each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_strobe", "u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
reason = "request fields, held stable while the request is up and taken in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.response_error", "u_cfg.response_rdata"]
reason = "response fields, held stable while the acknowledge is up and taken on the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset pin, synchronized on both edges so that the memories are off before the registers that drive them clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

[frozen]
start = "build/trf_top/final/trf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is the release 1.2 masks with new wires to spare cells at the top; release 1.2 kept the top's release 1.1 layout, every net that the change touches runs on Metal1 to Metal3 there, so the new wires and the fill redrawn along them stay on Metal1 to Metal3 with Via1 and Via2, and every layer above is kept"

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
patch = "tests/faults/eco_ring_calo_ungated.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_ring_hodo_ungated.patch"
build = "make eco-sources"
fails = "bench"

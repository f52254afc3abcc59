include = "signoff/trf_top.limits.toml"
design = "design.json"

[vars]
final = "build/trf_top/final"
synth = "build/trf_top/synth"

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
lef = "build/trf_part/views/trf_part.lef"
gds = "build/trf_part/final/trf_part.gds"
lib = { slow = "build/trf_part/views/trf_part_slow.lib", typical = "build/trf_part/views/trf_part_typ.lib", fast = "build/trf_part/views/trf_part_fast.lib" }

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

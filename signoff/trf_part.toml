include = "signoff/trf_part.limits.toml"
design = "designs/trf_part.json"

[files]
synth = "build/trf_part/synth/trf_part.v"
def = "build/trf_part/final/trf_part.def"
gds = "build/trf_part/final/trf_part.gds"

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
